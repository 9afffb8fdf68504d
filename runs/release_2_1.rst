Release 2.1
===========

Release 2.1 closes the items that release 2.0 left open: the drop count at a host reset (review row T5) and every other reset-domain crossing, the combinational path through the lane, the missing constraints for scan capture, project checks never seen to fail, and three mutant survivors.
The ports, pins, pin order, outlines, memories, channels, taps, port delays, throughput and the latency of 14 pixel clocks are as in release 2.0, and both grades are signed off on one layout at each level.

Verdicts
--------

The release run was ``make signoff RELEASE=1 THREADS=8`` on a fresh clone with an empty build folder. Its build step and both lane sign-offs ran at commit 9135779; the clone was then brought to commit 6a00a98, which renews only the sign-off record, before the top sign-offs and their record checks ran. 6a00a98 is release 2.1.
It printed:

.. code-block:: text

   PASS  build (912 s)
   PASS  signoff_arc_lane (1416 s)
   PASS  signoff_arc_lane_130mhz (1372 s)
   PASS  signoff_mekong_arc (3016 s)
   PASS  signoff_mekong_arc_130mhz (2758 s)
   PASS  check-lane (21 s)
   PASS  check-top (2379 s)
   PASS  check-resets-lane (5 s)
   PASS  check-resets-top (3 s)
   PASS  scan-sim (6 s)
   PASS  reset-sim (1 s)
   PASS  correlate (21 s)
   signoff: 12 passed, 0 failed, 5365 s

Each configuration ended on SIGNOFF PASS under the release bars with nothing pending (``arc_lane`` 31 checks, ``arc_lane_130mhz`` 30, ``mekong_arc`` 32, ``mekong_arc_130mhz`` 31), the ``record`` check passing against ``runs/signoff.csv`` and the planted faults failing as they must (``faults`` in the 118 MHz configurations). Excerpts are in ``runs/``.
The build from the empty folder gave every final DEF and GDS of the working build byte for byte (lane GDS ``e7f2a53a...``, top GDS ``4ca4ee68...``).

.. list-table::
   :header-rows: 1

   * - configuration
     - pixel clock
     - setup at slow (ns)
     - hold at fast (ns)
     - power (mW)
     - release 2.0 (setup, hold, power)
   * - ``arc_lane``
     - 8.47 ns
     - +0.919
     - +0.097
     - 40.9
     - +0.921, +0.058, 40.6
   * - ``arc_lane_130mhz``
     - 7.69 ns
     - +0.163
     - +0.097
     - 45.0
     - +0.165, +0.058, 44.7
   * - ``mekong_arc``
     - 8.47 ns
     - +0.973
     - +0.112
     - 172.4
     - +1.010, +0.073, 170.9
   * - ``mekong_arc_130mhz``
     - 7.69 ns
     - +0.193
     - +0.112
     - 189.5
     - +0.230, +0.073, 187.8

The lane's worst setup path at 7.69 ns is a memory read into its read data register, 2 ps below release 2.0's port-to-port path. The top's worst is the pixel reset's recovery into the lane 3 synchronizer's second stage, against one pixel period less the 3.4 ns input delay and the registers' mean clock arrival.

The working build's sign-off runs that renewed the record: both lanes in ``make signoff RECORD=1``; both tops failed ``clocks`` there on one clock pin at 150.96 ps at the typical corner (limit 150), which the ECO's sink buffers mended. On the mended layout the 130 MHz top passed a whole ``--record`` run (30 checks). The 118 MHz top's whole run was stopped by the kernel for memory in DRC after 27 checks had passed, while other runs shared the machine, so its figures were renewed by a ``--record`` run of the checks that give them; its whole sign-off is the release run's.

Reset-domain crossings
----------------------

The project's reset-domain check (``make check-resets-top``, ``make check-resets-lane``) reads each level's final netlist with the cells' Liberty, finds for each reset port the flops that its assertion clears, and lists every path from them, or from a reset net, into a data pin or a clock gate's enable of a flop that the same assertion does not clear.
Each crossing must match a row of the specification's list (Reset-domain crossings) and have that row's handling: the first stage of a synchronizer, one sampling flop, or held data whose load enable comes from a synchronizer, a listed crossing, or one flop of its clock that the same reset clears to closed.

On release 2.0's top netlist it fails, with a table of the crossings that release 2.0 handled:

.. code-block:: text

   crossing hresetn u_ahb_slave.request_address -> u_pix_regs.address (7 bits into 7 flops): unlisted
   crossing hresetn u_ahb_slave.request_wdata -> u_pix_regs.cfg_wdata (32 bits into 32 flops): unlisted
   crossing hresetn u_ahb_slave.request_write -> u_pix_regs.write (1 bit into 1 flop): unlisted
   crossing hresetn u_host_reset_pix.second_stage -> u_summary.drops (1 bit into 3 flops): unlisted
   crossing hresetn u_summary_fifo.write_gray -> u_summary.drops (5 bits into 3 flops): unlisted
   crossing pix_rst_n u_pix_ready.second_stage -> u_ahb_slave.hreadyout (1 bit into 1 flop): unlisted
   (and the same for hresp, pixel_rdata_held, request, request_address, select and state)
   check_reset_domains: FAIL, 17 crossings unlisted, 2 rows matching nothing

.. list-table::
   :header-rows: 1

   * - crossing in release 2.0
     - fix in release 2.1
   * - the FIFO's write-side readiness, which either reset drops at once, sampled by the three flops of ``u_summary.drops`` (T5)
     - one flop, ``u_summary.drop_taken``, cleared only by the writer's reset, takes the drop decision; the count adds it a clock later with the abandoned summaries, so ``SUM_DROPS`` counts one pixel clock later
   * - ``u_pix_ready``, which ``pix_rst_n`` drops at once, sampled by the bus slave's state, ``hresp``, ``hreadyout``, ``request``, ``select`` and the 32 held read-data flops
     - one flop, ``u_ahb_slave.pix_alive``, that everything else reads
   * - the held request address, write flag and data, which ``hresetn`` cleared at once, sampled by the pixel side
     - no reset on the held request; it loads in PIX_DATA through a clock gate whose enable is one flop that a reset can only clear
   * - the pixel read data, which ``pix_rst_n`` cleared at once, taken by the bus slave
     - no reset on ``u_pix_regs.rdata``; it loads through a gate whose enable is one flop, and a load torn at its own edge is answered with ERROR
   * - the FIFO registers, whose read side ``pix_rst_n`` clears while the register port is not in reset, answered OKAY with 0 (review row V1)
     - the read side's reset reaches one flop, ``u_ahb_slave.fifo_alive``, and these registers get ERROR while it shows the reset; ``hresetn`` clears the read side directly

On the final netlists of release 2.1 the check passes: ``check_reset_domains: PASS, 21 crossings, each listed and handled`` at the top and ``PASS, 0 crossings`` at the lane (``make signoff``).
The lane's memories' inputs are reached from flops that ``rst_n`` clears and are noted, not judged, since the memories' contents are not used after a reset until they are stored again.
One path stays unhandled and is stated in the specification: ``hrdata`` of a FIFO register read in whose data phase ``pix_rst_n`` asserts, which is an undefined word with OKAY.

Layout
------

Both levels were rebuilt from the changed RTL.

- The lane's tree builder, given the whole library, built a tree of buffers alone after the one-gate change of ``cfg_busy``, where release 2.0's tree mixed inverters and buffers. Its insertion at slow rose from 1.513 to 1.802 ns, and the top, whose tree is balanced to the lanes' insertion, put its registers 0.13 to 0.49 ns later. The top's port budgets count from that mean arrival, and the pixel reset's recovery into the strips' second stages read -0.034 ns at 7.69 ns in the flow. The lane's tree now picks from a list of inverters and buffers, and its insertion is 1.568 ns.
- The shift-mode removal delay cells on the fourteen flops of the pixel reset synchronizers are now the middle delay cell (0.16 ns at fast, 0.36 ns at slow) in place of the longest (0.29 and 0.66 ns). The shift-mode removal miss that they cover was 0.093 ns.

.. list-table::
   :header-rows: 1

   * - build
     - lane insertion at slow (ns)
     - top registers' clock at slow (ns)
     - top setup at 7.69 ns in the flow (ns)
   * - release 2.0
     - 1.513
     - 2.197
     - +0.234
   * - first rebuild
     - 1.802
     - 2.328 to 2.692
     - +0.031, then -0.034
   * - lane tree from the listed cells, middle delay cells
     - 1.568
     - 2.210
     - +0.199

Lane boundary and correlation
-----------------------------

``cfg_busy`` is now the ``pending`` flop alone, and every lane output leaves a flop.
``make check-views-lane`` reads the six timing views of the lane and finds no arc from an input to an output (on release 2.0's views it fails, ``check_lane_views: FAIL, 6 arcs from an input to an output in 6 views``).
The lane's worst setup path at 7.69 ns is now the memory read into its read data register.

``make correlate`` on the working build (flow's final report, flat timing of both netlists, sign-off), one table a grade:

.. list-table::
   :header-rows: 1

   * - level, check
     - path
     - flow (118 / 130 MHz)
     - flat (118 / 130 MHz)
     - sign-off (118 / 130 MHz)
   * - lane setup, slow
     - memory 2's ``A_DOUT[63]`` to its read data register
     - +0.919 / +0.163
     - +0.919 / +0.163
     - +0.919 / +0.163
   * - lane hold, fast
     - ``memory_address[1][2]`` to memory 1's ``A_ADDR[2]``
     - +0.097 / +0.097
     - +0.097 / +0.097
     - +0.097 / +0.097
   * - top setup, slow
     - ``pix_rst_n`` to ``u_lane3_reset.second_stage``
     - +0.978 / +0.198
     - +0.972 / +0.192
     - +0.973 / +0.193
   * - top hold, fast
     - ``u_sequencer.count[3][5]`` to ``u_band_split.in_data[156]`` (scan path)
     - +0.112 / +0.112
     - +0.112 / +0.112
     - +0.112 / +0.112

Every reading lies within 6 ps of the sign-off, the lane's included, and the script now fails on a difference over 20 ps (``correlate_timing: PASS, every reading within 20 ps of the sign-off``).
The 154 ps of release 2.0 came from the lane's port-to-port path, which no longer exists.
The 118 MHz sign-off figures of the top in this table come from the ``--record`` run of the checks that give them (see Verdicts).

Scan capture
------------

``capture`` is a mode of both levels' SDC and of all four configurations: ``scan_en`` 0, ``test_mode`` 1, every clock at 40 ns with 1.2 ns of setup uncertainty, every top port at 40% of the period, the crossing bounds kept and no hold check between ``pix_clk`` and ``hclk``, because the test controller pulses one clock domain per capture cycle.
The bypassed resets are crossings of that mode alone (``scheme = "other"`` for ``pix_rst_n`` and ``hresetn``), and the specification lists the paths that they open.
The hand-off has a capture SDC for each level, and the integration notes give the test controller's rules.

.. list-table::
   :header-rows: 1

   * - reading
     - setup at slow (ns)
     - hold at fast (ns)
   * - lane sign-off, capture (both grades)
     - +19.194
     - +0.097
   * - top sign-off, capture (both grades)
     - +12.548
     - +0.112
   * - flat timing, capture (``make check-timing-top``)
     - +12.950 (all endpoints), +31.203 (between registers)
     - +0.008 (all endpoints), +0.097 (between registers)

Checks seen to fail
-------------------

Every check that the project writes was run on a bad input and failed with its message (run record "Checks seen to fail").
The reset-domain check, the lane view check, the correlation table, the spares, decap, utilization, clock, TopMetal2, stricter antenna, scan shift, reset simulation, design-file, case-file and extra-rules-clips checks do so on small cases in ``make check-cases``, ``make check-resets-case`` and ``make check-views-case``, which the landing checks run.
The lane's floorplan check, the flat timing and the IR from the taps do so as ``[[fault]]`` entries of the 118 MHz configurations, which every whole sign-off of those configurations plants and runs (``faults`` in the verdicts above).
The correlation table now fails on a reading more than 20 ps from the sign-off, where it only noted one before.

Testbench
---------

The bench keeps all twelve runs and every check of release 2.0.
New checks, each inside an existing run:

- ``fifo_full_rate``: after a pause, ``SUM_POP`` alone in every bus cycle, so a pop meets the cycle in which each entry becomes visible (T1, V2).
- ``fifo_stalled``: the FIFO refilled and read down to 13, 14 and 15 entries ahead of a set of four, with ``SUM_LEVEL``, ``SUM_DROPS`` and every pair checked exactly (U1).
- ``resets``: ``pix_rst_n`` asserted 1 ns into the address phase and into each data-phase cycle of a threshold read, with the two-cycle ERROR required before the last wait state and OKAY with the word after it; ``pix_rst_n`` asserted 1, 5 and 9 ns into the last wait state of reads at five pixel phases; ``hresetn`` asserted in each pixel clock of 22 pushes, plain and abandoned at lanes 0 and 2, with the rise of ``SUM_DROPS`` checked from the specification's rules; ``SUM_LEVEL`` read on the third and fourth ``hclk`` edges after a pixel reset's release (ERROR, then OKAY with 0).

Windows and counts that moved, each where the specification moved it:

- The summary readers of every run take ERROR on ``SUM_LEVEL``, ``SUM_HEAD`` and ``SUM_POP`` exactly inside the window after a pixel reset, and retry (``expect_okay(...)`` became ``fifo_reply_ok(...)`` in ``poll_summaries`` and ``stream_summaries``); a pair that a reset meets in its data phase is not compared.
- ``arming`` accepts ERROR on a ``STATUS`` poll that meets a pixel reset of its stimulus, which the extra cycle of ``pix_alive`` now lets one poll do at 7.69 ns.
- The old rule for a threshold read cut by ``pix_rst_n`` (ERROR or the written value) became the exact rule above.
- The ``hresetn`` cut of a threshold write is now released on the first falling edge after 40 ns, as its note said (``#(40.0)`` became a wait to ``cut_time + 40.0``), so it lasts 40 to 50 ns instead of 45.5 to 54.5 ns.
- ``counter_clear``'s expected counts of ``SUM_DROPS`` (``counter_clear.evt.hex``) are one pixel edge later, as the model now gives them; the bench's window of 4 clocks after the stimulus edge is unchanged.
- The case files of ``fifo_full_rate``, ``fifo_stalled`` and ``resets`` were regenerated with their new parts appended, their first parts unchanged.

Release 2.0's three survivors: ``arc_thresholds.sv`` ``cfg_write`` inverted is now caught by ``resets`` at both periods; ``below_wraps`` and ``stage_reference[3]`` stuck at 1 change no output under legal stimulus, with the argument in the testbench note.
A new survivor of this release's draw, ``arc_pix_regs.sv`` ``read_load`` stuck at 1, is caught by the new last-wait-state reads of ``resets`` at both periods.

.. list-table::
   :header-rows: 1

   * - configuration
     - mutants caught (bar 26 of 30)
     - control mutants caught (bar 14 of 20)
     - lines, branches
   * - ``arc_lane``, ``arc_lane_130mhz``
     - 29 of 30
     - 19 of 20
     - 100%, 100%
   * - ``mekong_arc_130mhz``
     - 29 of 30
     - 20 of 20
     - 100%, 98.1%
   * - ``mekong_arc``
     - 29 of 30
     - 20 of 20
     - 100%, 98.1%

The survivors are the two estimator mutants at the lane and ``u_lane2_reset.first_stage`` stuck at 1 at the top, each argued in the testbench note.

Everything else, on the new layouts
-----------------------------------

Measured on the working build, whose DEF and GDS files the release run rebuilt byte for byte.

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - release 2.1
     - release 2.0
   * - flat timing at 7.69 ns (``make check-timing-top``)
     - met at each corner in every mode
     - functional: setup +0.163 ns at slow, hold +0.008 ns at fast (+0.097 ns between registers); shift and capture met
     - setup +0.210 ns, hold +0.058 ns
   * - static IR, lane and top summed at 1.25 times the 130 MHz workload
     - 2% (lane 0.6%, top 1.0%)
     - VDD (0.056% + 0.250%) x 1.25 = 0.383%, VSS (0.049% + 0.230%) x 1.25 = 0.349%
     - 0.524%, 0.303%
   * - static IR from the ten taps at 1.25 times the peak estimate scaled to 130 MHz (``make check-ir-top``)
     - 1.0% at the top
     - VDD 0.637%, VSS 0.683%
     - 0.643%, 0.695%
   * - spares
     - 1.5%, 150 um
     - lane 2.13%, 116.7 um; top 1.67%, 139.2 um
     - lane 2.12%, 117.4 um; top 1.74%, 143.7 um
   * - decap
     - half the free row space
     - lane 60.0%, top 54.7%
     - lane 60.0%, top 55.0%
   * - TopMetal2 spacing, stricter antenna deck
     - 5 um; 0 markers
     - 5.0 um; 0 markers within a ratio of 220
     - 5.0 um; 0 markers
   * - kit's extra DRC rules (``make extra-rules-lane``, ``make extra-rules-top``)
     - 0 markers
     - top: 0 markers (3,746 s, on the top GDS ``4ca4ee68...``); lane: not finished at this record (below)
     - 0 markers at both levels
   * - lane starting utilization
     - 52%
     - 52.0% (54.9% final)
     - 52.0% (55.0%)
   * - lane clock (``make check-clock-lane``)
     - port registers within 2% of 7.69 ns, insertion at most 1.9 ns
     - within 0.116 ns at slow, insertion 1.792 ns
     - within 0.110 ns, 1.698 ns
   * - reset-domain crossings, lane views
     - listed and handled; no arc
     - top 21 crossings handled, lane none; no arc in 6 views
     - not checked
   * - scan shift through all 24 chains, four-state reset simulation
     - pass
     - pass (``make scan-sim``, ``make reset-sim``)
     - pass

Cells, area and power
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - lane, synthesized cells
     - 20,144
     - 20,141
   * - lane, cell area (um2)
     - 516,638
     - 515,094
   * - top, synthesized cells
     - 7,009
     - 7,159
   * - top, cell area (um2)
     - 256,217
     - 266,292
   * - die, logic cells (four lanes and the top)
     - 83,584
     - 83,595 (4 x 19,182 + 6,867)
   * - die, placed cells without decap and fill
     - 120,142
     - 121,192 (4 x 26,527 + 15,084)
   * - lane power, 118 / 130 MHz (mW)
     - 40.6 / 44.7
     - 40.9 / 45.0
   * - die power, 118 / 130 MHz (mW)
     - 170.9 / 187.8
     - 172.4 / 189.5

The top grew by 150 synthesized cells for the new flops and their gates, and by about 10,000 um2 of cell area, about half of it the hold buffers that the repair added after the sixteen clock sink buffers of the ECO (261,220 um2 before them).

What changed from release 2.0
-----------------------------

- RTL: ``cfg_busy`` is the ``pending`` flop alone. The summary writer takes its drop decision into one flop. The bus slave reads the pixel domain's state and the FIFO read side's reset through one flop each, and refuses the FIFO registers while that side is in reset. The held request and the pixel read data take no reset and load through one-flop gate enables. ``hresetn`` clears the FIFO's read side directly.
- Constraints: a capture mode in both levels' SDC and in all four configurations, with the bypassed resets as crossings of that mode alone.
- Flow: the lane's tree is built from a list of inverters and buffers, and the top's shift-mode removal delay cells are the middle delay cell.
- Checks: the reset-domain check, the lane view check, bad-input cases for every own check, three sign-off faults, and the correlation table's 20 ps bound.
- Hand-off: a capture SDC for each level.
- Documents: the specification's reset-domain crossings, reset outcomes and scan capture; the review rows U1 to U4 and V1 to V4; the integration notes.

What was not run
----------------

- No simulation with delays was run. The gate-level runs are the sign-off's own (``gatesim``, zero delay), and the reset outcomes' timing at the sampling flops (review row V3) rests on the specification's bounds.
- No capture pattern was simulated and no ATPG was run. The capture mode is timed, and its reset crossings are listed, not checked by the project's reset-domain check, which reads the functional mode.
- ``hrdata`` of a FIFO register read in whose data phase ``pix_rst_n`` asserts is undefined, as the specification states; no run checks that word.
- The first whole run of the 118 MHz top on the final layout was stopped by the kernel for memory during DRC, with 27 checks passed. Its record figures come from a ``--record`` run of the checks that give them, and its whole sign-off is the release run's.
- The kit's extra DRC rules on the final lane GDS (``e7f2a53a...``) had not finished when this record was written. Two earlier runs did not serve: one read the lane GDS from before the clock tree's cell list and was stopped, and the other ended with an error after 6,909 s because its build folder was moved during the run. Release 2.0's lane GDS had 0 markers; the lane's routing and fill scripts did not change.
- ``make endpoints`` was not run on the new layouts; its bad-input failure is in the run record "Checks seen to fail".

Hand-off
--------

``make handoff`` in the release run wrote these files (SHA-256, first 16 digits, and size in bytes). Every file changed from release 2.0, since both levels are new layouts, and each level gained a capture SDC.

.. code-block:: text

   fde2f923be0fddab       233156 arc_lane/arc_lane.lef
   de18e9d5405bd17c       252456 arc_lane/arc_lane_capture.sdc
   285e0e0022ad2602      1808288 arc_lane/arc_lane_fast.lib
   28ff844cc20f2bfb       252445 arc_lane/arc_lane_func_118mhz.sdc
   ea915375924d7285       252445 arc_lane/arc_lane_func_130mhz.sdc
   a45145249466a565       252456 arc_lane/arc_lane_shift.sdc
   2e65878f5441aa0b      1796092 arc_lane/arc_lane_slow.lib
   f99a14810fa66986      1800766 arc_lane/arc_lane_typ.lib
   e7f2a53a0aa9f1cc     47024466 arc_lane/final.gds
   149e88e590853fd5      7442753 arc_lane/final.v
   311080977862cf63     32718400 arc_lane/final_fast.spef
   f4ae4ba3d1b47114     32718400 arc_lane/final_slow.spef
   9869198c85a3865d     32718397 arc_lane/final_typ.spef
   4ca4ee68f5cd6c92     82670700 mekong_arc/final.gds
   62f90a33882719d9      6052724 mekong_arc/final.v
   3ca691311cc88676     17287619 mekong_arc/final_fast.spef
   29852e098baa3e4b     17287619 mekong_arc/final_slow.spef
   4bcc7c2fc5e7ff31     17287616 mekong_arc/final_typ.spef
   1c7ec69ce2229a11       290917 mekong_arc/mekong_arc.lef
   51a9f8ae8f483d33       288170 mekong_arc/mekong_arc_capture.sdc
   3c6a3ffcdc2bc8fb      2204339 mekong_arc/mekong_arc_fast.lib
   38baf359d2ea2a66       287977 mekong_arc/mekong_arc_func_118mhz.sdc
   9e8d535ea622a26a       287977 mekong_arc/mekong_arc_func_130mhz.sdc
   d7d320d9c4cea3b9       288170 mekong_arc/mekong_arc_shift.sdc
   3a67588527d0e14c      2201065 mekong_arc/mekong_arc_slow.lib
   49a80e5edcee12ab      2211948 mekong_arc/mekong_arc_typ.lib
