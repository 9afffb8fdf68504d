Lane port check conventions
===========================

The lane port check (``make check-ports-top``) failed on the release 2.4 development layouts with 1,266 of 7,664 pin readings outside the lane's budgets.
Two parts of that looked like faults of the check: the hold of nearly every ``out_*`` pin, short by about the early to late spread of the lane's mean clock, and the scan ports, which ``scan_en`` holds still in the functional mode.
We settled both against the lane's own 130 MHz sign-off on the same lane layout.
The check's margins were right in both, but its reading of the top's side differed from the sign-off in two places, which are now fixed.
No layout was changed.

The reference clock
-------------------

``signoff run signoff/arc_lane_130mhz.toml --only slack`` was run on the lane in its own output folder (93 s, worst setup +0.275 ns, hold +0.103 ns).
Its reports keep the five worst paths of each kind, so its timing session was read again in the sign-off's own timer with the same database, libraries, parasitics, constraints and settings, and a full report was taken of one ``out_*`` setup path, one ``out_*`` hold path and the worst input setup and hold paths.
Every slack came back equal to the sign-off's to the last printed digit.

At an output the sign-off takes the reference register's clock late for setup and early for hold, as at a launch, and credits no reconvergence (``out_data[17]`` setup and ``out_sector`` hold at slow, reference ``u_window.hold[0][91]``, clock 1.374 ns early and 1.519 ns late):

.. code-block:: text

   0.001491    9.208904 ^ u_window.hold[0][91]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
  -0.231000    8.977904   clock uncertainty
   0.000000    8.977904   clock reconvergence pessimism
  -4.000000    4.977904   output external delay

   0.001349    1.374246 ^ u_window.hold[0][91]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   0.050000    1.424246   clock uncertainty
   0.000000    1.424246   clock reconvergence pessimism
   0.000000    1.424246   output external delay

An input is taken the same way, late for setup and early for hold, also without credit, although 0.048 ns of the two clock paths is common.

The place-and-route tool's timer read the same netlist, parasitics and constraints, with the sign-off's reference register put into the plain SDC in place of the one that the tool had picked itself.
It takes an output delay's reference as a capture clock, early for setup and late for hold, and credits the 0.048 ns of common clock path.
Its own arrivals at the port and at the reference register, combined as the sign-off combines them, give the sign-off's slacks within 0.5 ps, and its input slacks agree within 0.6 ps as they stand (ns):

.. list-table::
   :header-rows: 1

   * - corner
     - path
     - sign-off
     - the tool's own report
     - the tool's arrivals, taken as at sign-off
   * - slow
     - ``out_data[17]`` setup
     - +0.851792
     - +0.755558
     - +0.852122
   * - slow
     - ``out_sector`` hold
     - +0.606253
     - +0.509478
     - +0.606043
   * - slow
     - ``in_memory[1]`` to ``memory_address[2][0]`` setup
     - +0.487915
     - +0.488256
     - \-
   * - slow
     - ``in_arm`` to ``arm_q[1]`` hold
     - +0.458711
     - +0.458831
     - \-
   * - fast
     - ``out_data[17]`` setup
     - +2.525645
     - +2.481847
     - +2.525193
   * - fast
     - ``out_sector`` hold
     - +0.210409
     - +0.179849
     - +0.210274
   * - fast
     - ``in_memory[1]`` to ``memory_address[2][0]`` setup
     - +2.477888
     - +2.477333
     - \-
   * - fast
     - ``in_arm`` to ``arm_q[1]`` hold
     - +0.151858
     - +0.152076
     - \-

At fast the sign-off's reference is ``u_sad_bank.sums[346]`` (0.618 ns early, 0.683 ns late).

The check already counted the lane's mean late for setup and early for hold in both directions, so its margins follow the sign-off, and the ``out_*`` hold readings are the top's.
Two parts of the flat reading did not follow it:

- The top's own output delays with a reference pin (the top's ``scan_out`` ports, which the lanes' ``scan_out`` pins drive) were taken as a capture clock, with credit. The check now sets them again as plain delays less the reference register's latency, late for setup and early for hold.
- The top's required times at the lanes' outputs carried reconvergence credit between the lane's launching register and the top's capturing one (0.068 ns at slow on ``out_data[17]``). The check now reads with the credit turned off.

It also counts only the transitions of an input that reach a check, since the fall of ``rst_n`` reaches no check but had set its setup figure.

Scan ports
----------

``scan_en`` is held at 0 in the functional mode, but the kit's scan flop (``sg13g2_sdfrbpq_1``) has ``setup_rising`` and ``hold_rising`` checks on ``SCD`` without a ``when`` condition, so each chain's first ``SCD`` is an endpoint in every mode.
The lane's sign-off times all five ``scan_in`` and ``scan_out`` pins against their budgets in the functional mode (``scan_in[4]`` to ``u_thresholds.threshold[228]/SCD`` setup +2.840 ns, ``scan_out[4]`` setup +2.555 ns at slow).
In the flat reading each lane's ``scan_in`` is read at its port buffer on a path from the top's ``scan_in`` port to that ``SCD`` pin, and each ``scan_out`` on a path from the chain's last flop to the top's ``scan_out`` port.
Both come from timed paths, so they are kept and not excluded.

Results
-------

The check on the release 2.4 development layouts, before and after the fix (worst margin of the four lanes at setup / hold, and the pin readings outside the budget, in ns):

.. list-table::
   :header-rows: 1

   * - group
     - 130 MHz, slow, before
     - after
     - 130 MHz, fast, before
     - after
   * - ``out_*``
     - +0.414 / -0.306, 267
     - +0.347 / -0.373, 268
     - +2.776 / -0.149, 268
     - +2.751 / -0.174, 271
   * - ``stat_*``
     - +0.902 / -0.326, 11
     - +0.835 / -0.393, 12
     - +1.968 / -0.156, 13
     - +1.943 / -0.181, 17
   * - ``scan_out``
     - -0.531 / -0.006, 21
     - -0.314 / +0.211, 16
     - +0.015 / -0.025, 4
     - +0.112 / +0.073, 0
   * - ``rst_n``
     - +1.447 / +0.799, 0
     - +1.471 / +0.799, 0
     - +2.079 / +0.331, 0
     - +2.089 / +0.331, 0
   * - ``cfg_rdata``
     - +1.236 / +0.169, 0
     - +1.169 / +0.101, 0
     - +3.347 / +0.026, 0
     - +3.322 / +0.000, 0
   * - ``halo_n_out``
     - +2.570 / +0.356, 0
     - +2.470 / +0.256, 0
     - +3.305 / +0.143, 0
     - +3.266 / +0.104, 0
   * - all
     - 348
     - 345
     - 285
     - 288

The other groups are unchanged, and the 118 MHz readings move alike.
In all, 1,266 of 7,664 pin readings stay outside, no pin at both checks.
The worst pin of each group outside its budget at 130 MHz, as the check now reports it:

.. code-block:: text

   reading       lane     group                   check  pin                 margin  far end                                                           clock    cell    wire  library
   130mhz slow   u_lane2  cfg_address, cfg_wdata  setup  cfg_wdata[27]       -0.084  u_pix_regs.cfg_wdata[27]$_DFF_PP0_/CLK                   2.904 (+0.183)   3.935   0.167        -
   130mhz slow   u_lane3  cfg_address, cfg_wdata  setup  cfg_wdata[16]       -0.881  u_pix_regs.cfg_wdata[16]$_DFF_PP0_/CLK                   2.896 (+0.171)   4.756   0.154        -
   130mhz slow   u_lane0  in_*, cfg_write         setup  in_ref_ok[2]        -0.384  u_sequencer.in_ref_ok[2]$_DFFE_PP0P_/CLK                 2.965 (+0.241)   3.596   0.246        -
   130mhz slow   u_lane0  out_*                   hold   out_data[52]        -0.366  u_result_merge.res_data[52]$_DFF_PP0_/D                  3.072 (+0.607)   0.000   0.002   -0.239
   130mhz slow   u_lane1  out_*                   hold   out_data[52]        -0.373  u_result_merge.res_data[116]$_DFF_PP0_/D                 3.075 (+0.616)   0.000   0.002   -0.241
   130mhz slow   u_lane2  out_*                   hold   out_data[52]        -0.353  u_result_merge.res_data[180]$_DFF_PP0_/D                 3.053 (+0.592)   0.000   0.002   -0.237
   130mhz slow   u_lane3  out_*                   hold   out_data[52]        -0.364  u_result_merge.res_data[244]$_DFF_PP0_/D                 3.056 (+0.591)   0.000   0.001   -0.226
   130mhz slow   u_lane0  scan_in                 setup  scan_in[4]          -0.261  port scan_in[4]                                           arrives 6.064   0.367   0.014        -
   130mhz slow   u_lane1  scan_in                 setup  scan_in[3]          -0.239  port scan_in[8]                                           arrives 6.064   0.340   0.014        -
   130mhz slow   u_lane2  scan_in                 setup  scan_in[4]          -0.229  port scan_in[14]                                          arrives 6.062   0.335   0.013        -
   130mhz slow   u_lane3  scan_in                 setup  scan_in[4]          -0.240  port scan_in[19]                                          arrives 6.065   0.348   0.012        -
   130mhz slow   u_lane0  scan_out                setup  scan_out[1]         -0.278  port scan_out[1], reference                              2.981 (+0.258)   0.917   0.003   +3.076
   130mhz slow   u_lane1  scan_out                setup  scan_out[1]         -0.314  port scan_out[6], reference                              2.981 (+0.263)   0.958   0.004   +3.076
   130mhz slow   u_lane2  scan_out                setup  scan_out[1]         -0.289  port scan_out[11], reference                             2.981 (+0.261)   0.931   0.004   +3.076
   130mhz slow   u_lane3  scan_out                setup  scan_out[1]         -0.266  port scan_out[16], reference                             2.981 (+0.257)   0.904   0.003   +3.076
   130mhz slow   u_lane1  stat_*                  hold   stat_offset[12]     -0.351  u_pix_regs.offset_read[44]$_DFF_PP0_/D                   3.085 (+0.626)   0.000   0.004   -0.271
   130mhz slow   u_lane2  stat_*                  hold   stat_offset[17]     -0.393  u_pix_regs.offset_read[81]$_DFF_PP0_/D                   3.089 (+0.627)   0.000   0.000   -0.234
   130mhz slow   u_lane3  stat_*                  hold   stat_offset[10]     -0.294  u_pix_regs.offset_read[104]$_DFF_PP0_/D                  3.089 (+0.624)   0.000   0.011   -0.319
   130mhz fast   u_lane0  out_*                   hold   out_data[52]        -0.172  u_result_merge.res_data[52]$_DFF_PP0_/D                  1.333 (+0.269)   0.000   0.001   -0.095
   130mhz fast   u_lane1  out_*                   hold   out_data[52]        -0.173  u_result_merge.res_data[116]$_DFF_PP0_/D                 1.332 (+0.271)   0.000   0.002   -0.096
   130mhz fast   u_lane2  out_*                   hold   out_data[52]        -0.173  u_result_merge.res_data[180]$_DFF_PP0_/D                 1.332 (+0.269)   0.000   0.002   -0.095
   130mhz fast   u_lane3  out_*                   hold   out_data[52]        -0.174  u_result_merge.res_data[244]$_DFF_PP0_/D                 1.333 (+0.268)   0.000   0.001   -0.093
   130mhz fast   u_lane1  stat_*                  hold   stat_offset[12]     -0.171  u_pix_regs.offset_read[44]$_DFF_PP0_/D                   1.336 (+0.276)   0.000   0.003   -0.102
   130mhz fast   u_lane2  stat_*                  hold   stat_offset[10]     -0.181  u_pix_regs.offset_read[73]$_DFF_PP0_/D                   1.344 (+0.281)   0.000   0.002   -0.098
   130mhz fast   u_lane3  stat_*                  hold   stat_offset[10]     -0.154  u_pix_regs.offset_read[104]$_DFF_PP0_/D                  1.340 (+0.274)   0.000   0.009   -0.111

At 118 MHz the same pins are worst with the same figures, but for ``scan_in`` (-0.222 to -0.190 ns) and ``scan_out`` (-0.275 to -0.227 ns), whose budget is 45% of the longer period.

What is left is the top's:

- ``out_*`` and ``stat_*`` hold: the top's capturing flops (``u_result_merge.res_data``, ``u_pix_regs.offset_read``) sit right at the lanes' pins and are clocked 0.33 to 0.37 ns after the lane's late mean at slow (0.59 to 0.63 ns after its early mean) and 0.15 to 0.17 ns after it at fast, against a minimum output delay of 0.
- ``cfg_address`` and ``cfg_wdata`` setup into ``u_lane2`` and ``u_lane3``: five ``sg13g2_buf_1`` buffers of about 0.8 ns each carry ``u_pix_regs.cfg_wdata[16]`` to ``u_lane3``.
- ``in_*`` setup into ``u_lane0``: ``in_ref_ok[2]`` passes 3.25 ns of cells after the sequencer's flop (two buffers, a gate and a long-wire buffer).
- ``scan_in`` and ``scan_out`` setup: the top's scan ports count their 40% from the top's own reference register, clocked 0.26 ns later than the lanes' late mean, and the top adds a buffer and a delay cell (0.75 ns) before the ``scan_out`` ports behind the worst pins.

Read flat from end to end, the paths behind these pins have positive slack (hold into ``res_data[116]`` +1.523 ns, ``scan_out[6]`` setup +2.577 ns at slow), so they are misses of the budgets, not of timing.

Not checked
-----------

- The lane's 118 MHz sign-off was not run, since the convention is the timer's and does not depend on the period.
- The folded output delays at the top's ``scan_out`` ports were not compared with a sign-off of the top.
- The check still counts from the mean of the lane's registers, where the sign-off names the register nearest it. In the lane's sign-off that register's midpoint lay within 0.02 ps of the mean at both corners, and its own early and late arrivals were not compared with the early and late means.
- The flat timing check was not run on these layouts.
