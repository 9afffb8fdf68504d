Release 2.0
===========

Release 2.0 adds the 130 MHz grade (``pix_clk`` at 7.69 ns, 0.231 ns of setup uncertainty) to the 118 MHz one, on one layout at each level.
Release 1.2's change to ``CONTROL`` is now part of the RTL, the testbench and the model, and both levels were rebuilt from RTL changed for the faster clock (specification, Speed grades).

Verdicts
--------

The release run was ``make signoff RELEASE=1 THREADS=8`` on a fresh clone of commit 043346a, whose build folder started empty (its build step ran first, from the commit before, whose sources are the same; the clone was then brought to 043346a, which renews only the sign-off record).
It printed:

.. code-block:: text

   PASS  build (64 s)
   PASS  signoff_arc_lane (1203 s)
   PASS  signoff_arc_lane_130mhz (1197 s)
   PASS  signoff_mekong_arc (3021 s)
   PASS  signoff_mekong_arc_130mhz (2909 s)
   PASS  check-lane (25 s)
   PASS  check-top (2052 s)
   PASS  scan-sim (14 s)
   PASS  reset-sim (11 s)
   FAIL  correlate (37 s, log: build/signoff_logs/correlate.log)
   signoff: 9 passed, 1 failed, 4325 s

Each configuration ended on SIGNOFF PASS under the release bars, with nothing pending (``arc_lane`` and ``arc_lane_130mhz`` 30 checks each, ``mekong_arc`` and ``mekong_arc_130mhz`` 31 each; the ``record`` check passed against ``runs/signoff.csv`` in all four), and every project check passed (excerpts in ``runs/``).
The build from the empty folder took 885 s and gave every final DEF, netlist and GDS of the working build byte for byte.
The last step, ``make correlate``, failed: ``correlate_timing: FAIL, u_lane0/cfg_write or u_lane0/cfg_busy is not in the design``. The lane's worst setup path at sign-off is now a port-to-port path, which the correlation script looked for as a cell or port of the flat design. The script was fixed after the release commit to read such a path through the lane's pins, and its tables below were made by the fixed script from the release run's own sign-off folders. That rerun, with the build folder named by an absolute path, ran the flow's stages again in that folder (their stamps record the path), and they gave the same DEF, netlist and GDS files.

The figures below are the release run's, equal to those of the working build's whole runs that renewed ``runs/signoff.csv`` (``make signoff RECORD=1`` for the lanes, ``signoff run --record`` for the tops after the reset change below).

.. list-table::
   :header-rows: 1

   * - configuration
     - pixel clock
     - setup at slow (ns)
     - hold at fast (ns)
     - power (mW)
     - release 1.2 (setup, hold, power)
   * - ``arc_lane``
     - 8.47 ns
     - +0.921
     - +0.058
     - 40.6
     - +0.712, +0.058, 40.2
   * - ``arc_lane_130mhz``
     - 7.69 ns
     - +0.165
     - +0.058
     - 44.7
     - \-
   * - ``mekong_arc``
     - 8.47 ns
     - +1.010
     - +0.073
     - 170.9
     - +0.290, +0.114, 169.5
   * - ``mekong_arc_130mhz``
     - 7.69 ns
     - +0.230
     - +0.073
     - 187.8
     - \-

The lane's worst setup check at 7.69 ns is the combinational ``cfg_write`` to ``cfg_busy`` port path (+0.165 ns); its worst register path is the offset estimator's third stage (+0.210 ns flat).
The top's worst is the recovery of the pixel reset synchronizers' first stages from the ``pix_rst_n`` pin (+0.230 ns), against one pixel period less the 3.4 ns input delay.

Cells and area:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - lane, synthesized cells
     - 20,016
     - 20,144
   * - lane, cell area (um2)
     - 508,175
     - 516,638
   * - top, synthesized cells
     - 6,866
     - 7,009
   * - top, cell area (um2)
     - 258,345
     - 256,217
   * - die, logic cells (four lanes and the top)
     - 83,300
     - 83,584 (4 x 19,217 + 6,716)
   * - die, placed cells without decap and fill
     - 118,698
     - 120,142 (4 x 26,503 + 14,130)

Endpoints and their fixes
-------------------------

The release started from the list of every endpoint with less than 0.756 ns of setup slack at 118 MHz on release 1.2's layouts, taking the worse of the sign-off and the flat reading (run record "Endpoints under 0.756 ns at 118 MHz"): 417 endpoints in 13 families.
``make endpoints`` read the release 2.0 layout in the same way at 7.69 ns, from the 130 MHz sign-off runs and the flat netlists, and listed 395 endpoints under 1.0 ns in 24 families (``build/mekong_arc/checks/endpoints_130mhz.txt``).

.. list-table::
   :header-rows: 1

   * - family in release 1.2
     - worst at 118 MHz, release 1.2 (ns)
     - fix
     - worst at 130 MHz, release 2.0 (ns)
   * - counter clear, ``u_pix_regs.address`` to ``align_count``
     - +0.148
     - clear strobe registered beside each counter
     - over +1.0 (no counter path is listed)
   * - register read, ``address`` to ``rdata``
     - +0.174
     - lane's ``cfg_rdata`` from a flop, pre-select registers by their data, final select on the acknowledge edge
     - +0.370 (``east_word`` to ``rdata``), +0.842 (``address`` to ``east_address``)
   * - pixel reset release to ``u_summary``
     - +0.248
     - a synchronizer for each strip and lane, first stages at the pin
     - over +1.0 from the strips' second stages; the pin to the first stages +0.230
   * - pixel reset release into the lanes
     - +0.298
     - lane synchronizers' second stages at each lane's ``rst_n`` pin, ``rst_n`` budgeted at 2.5 ns outside the lane
     - over +1.0
   * - pixel reset release to ``u_result_merge`` and ``u_pix_regs``
     - +0.351, +0.408
     - the strip's own synchronizer
     - over +1.0
   * - pixel reset at the lane's ``rst_n`` pin
     - +0.459
     - as above
     - over +1.0
   * - counter clear to ``miss_count``
     - +0.480
     - clear strobe registered beside the counter
     - over +1.0
   * - offset estimator, ``rise_below`` to ``final_count``
     - +0.589
     - third stage passes the ordered rises, fourth stage reads the fraction from four compares
     - +0.701 (``rise_low`` to ``final_count``); the stage now limiting is ``best_pick`` to ``rise_low``, +0.210
   * - ``read_binary`` to ``hrdata``
     - +0.609 (``hclk``, unchanged by the grade)
     - FIFO head in ``hclk`` registers
     - not listed
   * - ``miss_count`` increment, ``u_sequencer.memory`` to ``u_pix_regs``
     - +0.616, +0.655
     - none needed: 0.756 ns lost leaves them positive, as read
     - over +1.0
   * - ``pix_rst_n`` to the FIFO's write-side synchronizer
     - +0.655
     - write side released through ``u_host_reset_pix`` at the ``hresetn`` pin
     - +0.973 (``hresetn`` to ``u_host_reset_pix``)

New at 7.69 ns and under 0.3 ns: the memories' read data registers (+0.217 ns, 256 endpoints), which stay at the pins as planned, and the lane's ``cfg_write`` to ``cfg_busy`` port path (+0.165 ns).

How the layouts got there
-------------------------

- The flow now closes against the sign-off's own extraction with each corner's capacitance (run record "Extraction correlation"), and builds both levels against the 130 MHz constraints.
- First integrated build at 7.69 ns: the lane read +0.011 ns setup and +0.058 ns hold in its flow, the top -0.415 ns. Every failing top path started at ``scan_en``, which the flow leaves free at the functional period only so that shift paths get hold repair. Its setup is held at 0 by case analysis in functional mode and has 24 ns in shift mode, so the flow's constraints now leave its setup out. The top then read +0.240 ns and +0.100 ns.
- First whole sign-off (``make signoff RECORD=1``): both lane configurations passed. Both tops failed ``crossings``, because the pixel reset's single first stage fed seven second stages (``stage 1 of 2 (u_pix_reset_pin.stage) must feed one flip-flop of its own clock and nothing else``). The run was stopped, and each strip and lane got an ``arc_reset_sync`` of its own, the seven first stages placed together at the pin. The rebuilt top read +0.234 ns and +0.073 ns in the flow, and ``crossings`` passed 6 of 6.
- Whole ``--record`` runs of both tops on the rebuilt layout passed every check but ``levels``, whose lane runs predated the reset change in the top's RTL (``build/signoff/arc_lane/report.json says PASS, but changed since: rtl/mekong_arc.sv``). The release run signs off the lanes again first.

Correlation
-----------

``make correlate`` on the working build, one table a grade (``build/correlation/GRADE/table.rst``):

.. list-table::
   :header-rows: 1

   * - level, check
     - path
     - flow (118 / 130 MHz)
     - flat (118 / 130 MHz)
     - sign-off (118 / 130 MHz)
   * - lane setup, slow
     - ``cfg_write`` to ``cfg_busy`` (port to port)
     - +0.767 / +0.011
     - +3.552 / +2.796 (the die's path through the lane)
     - +0.921 / +0.165
   * - lane hold, fast
     - ``current_q[1][46]`` to the memory's ``A_DIN[46]``
     - +0.058 / +0.058
     - +0.058 / +0.058
     - +0.058 / +0.058
   * - top setup, slow
     - ``pix_rst_n`` to ``u_lane0_reset.second_stage``
     - +1.014 / +0.234
     - +1.009 / +0.229
     - +1.010 / +0.230
   * - top hold, fast
     - ``u_summary_fifo`` entry 4 to entry 7, bit 39 (scan path)
     - +0.073 / +0.073
     - +0.073 / +0.073
     - +0.073 / +0.073

The top's worst setup and hold paths and the lane's worst hold path agree within 5 ps in all three readings, so the top's routed repair keeps no setup margin (``ECO_SETUP_MARGIN`` is 0).
The lane's worst setup path is a port-to-port path, which the flow reads 154 ps worse than the sign-off: the flow's timer takes the reference register's clock for the port delays at its early arrival, where the sign-off takes the mean. The flow is on the safe side there, and this is left open. A flat reading of such a path is the whole path from the top's register through the lane to the top's register, not the lane's budgeted path, so it has no counterpart.
The lane's worst register path (the estimator's third stage) reads +0.210 ns flat at 7.69 ns.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - release 2.0
   * - flat timing at 7.69 ns (``make check-timing-top``)
     - met at each corner
     - setup +0.210 ns at slow, hold +0.058 ns at fast; shift mode met
   * - static IR, lane and top summed at 1.25 times the 130 MHz workload
     - 2% (lane 0.6%, top 1.0%)
     - VDD (0.061% + 0.358%) x 1.25 = 0.524%, VSS (0.039% + 0.203%) x 1.25 = 0.303%; at 118 MHz 0.477% and 0.276%
   * - static IR from the ten taps at 1.25 times the floorplan's peak estimate scaled to 130 MHz (``make check-ir-top``)
     - 1.0% at the top
     - VDD 0.643%, VSS 0.695%, with the collector bars' slits cut out; the lane's sign-off drop scaled to its share of that estimate (102 mW) is about 0.14% and 0.09%, so the sums are about 0.78% and 0.79%
   * - spares
     - 1.5%, 150 um
     - lane 2.12%, 117.4 um; top 1.74%, 143.7 um
   * - decap
     - half the free row space
     - lane 60.0%, top 55.0%
   * - TopMetal2 spacing, strict antenna deck
     - 5 um; 0 markers
     - 5.0 um; 0 markers within a ratio of 220
   * - kit's extra DRC rules
     - 0 markers
     - lane: 0 markers (``make extra-rules-lane``, 6,514 s at two threads, on the lane GDS ``afd0b74e...``); top: 0 markers (``make extra-rules-top``, 3,617 s). The three lane-edge markers of release 1.2's tops no longer appear, so ``make extra-rules-clips`` had none to clip and passed
   * - lane starting utilization
     - 52%
     - 52.0% (55.0% final, without decap and fill)
   * - lane clock (``make check-clock-lane``, held against 7.69 ns)
     - port registers within 2% of the period, insertion at most 1.9 ns
     - within 0.110 ns at slow, insertion 1.698 ns
   * - scan shift through all 24 chains, four-state reset simulation
     - pass
     - pass (``make scan-sim``, ``make reset-sim``)

What was not run
----------------

- The gate-level runs of the testbench at 7.69 ns are the sign-off's own (``gatesim`` in both 130 MHz configurations); no timing-annotated simulation was run.
- No directed run issues a ``SUM_POP`` in the ``hclk`` cycle in which an entry becomes visible (review row T1), and no run asserts ``hresetn`` in the clock of a summary push (review row T5, open).
- One mutant survives only in the lane's 130 MHz configuration (``arc_thresholds.sv:34``), which ``resets`` catches at 8.47 ns (testbench note).

Hand-off
--------

``make handoff`` in the release run wrote these files (SHA-256, first 16 digits, and size in bytes). Every file changed from release 1.2, since both levels are new layouts; the constraints are now one file for each grade in functional mode and one for shift mode.

.. code-block:: text

   73e33defce242221     235625 arc_lane/arc_lane.lef
   548f5a3c0c48e3e9    1810384 arc_lane/arc_lane_fast.lib
   0914b836e29b04a4     250233 arc_lane/arc_lane_func_118mhz.sdc
   552ff59a8369c05c     250233 arc_lane/arc_lane_func_130mhz.sdc
   0d2350ddc10ce501     250244 arc_lane/arc_lane_shift.sdc
   447017dc39f01949    1793818 arc_lane/arc_lane_slow.lib
   db9ac999550a9a0d    1804075 arc_lane/arc_lane_typ.lib
   afd0b74ea38473bd   46741074 arc_lane/final.gds
   426f2c5c3a8d0381    7430988 arc_lane/final.v
   c2f256dd83526a8e   32644147 arc_lane/final_fast.spef
   5455c930b4938ec2   32644147 arc_lane/final_slow.spef
   363e386e71a9a592   32644144 arc_lane/final_typ.spef
   7e9518dbd0a7b7cd   81067814 mekong_arc/final.gds
   bf1bfacb0c0cb7cf    5978086 mekong_arc/final.v
   9166e11bd48b4e31   16140554 mekong_arc/final_fast.spef
   3466e6d4a4035099   16140554 mekong_arc/final_slow.spef
   8fddd33e4bbcb013   16140551 mekong_arc/final_typ.spef
   b251dea5836c5bdf     288535 mekong_arc/mekong_arc.lef
   615274f467dc86d7    2192331 mekong_arc/mekong_arc_fast.lib
   e08a8c2f71b83e74     295047 mekong_arc/mekong_arc_func_118mhz.sdc
   ce854a2f0fa34141     295047 mekong_arc/mekong_arc_func_130mhz.sdc
   07e9b8bd258776b5     295240 mekong_arc/mekong_arc_shift.sdc
   6a95063321b3a013    2194538 mekong_arc/mekong_arc_slow.lib
   e4c589f9ad584269    2199847 mekong_arc/mekong_arc_typ.lib

Second release run at the head
------------------------------

A second ``make signoff RELEASE=1 THREADS=8`` was started on a fresh clone of commit ad60e72, which holds the fixed correlation script, with an empty build folder.
Its build (1,029 s) gave the same lane and top GDS and the same top DEF as the release run, and both lane configurations gave SIGNOFF PASS with 30 checks (1,453 s and 1,388 s).
It was stopped with the session before the two top sign-offs and the project checks had run, so it decides nothing beyond the lanes, and the release stays at 043346a.
