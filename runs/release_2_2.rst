Release 2.2
===========

Release 2.2 closes what release 2.1 left open: the FIFO registers answered OKAY in the first cycle after ``hresetn`` from a read side that ``pix_rst_n`` could still hold in reset (review row W1), the kit's extra DRC rules had not finished on the lane's GDS, and the release run had changed commit midway.
It also measures the memory of every step of ``make signoff`` and breaks the workload power down by group and by lane unit.
Ports, pins, pin order, outlines, memories, channels, taps, port delays, the three modes, the throughput and the latency of 14 pixel clocks are as in release 2.1, both grades are signed off on one layout at each level, and the lane's layout is release 2.1's, byte for byte.

Verdicts
--------

The release run was ``make signoff RELEASE=1 THREADS=8`` on a fresh clone of commit 5237d50 with an empty build folder, from its start to its end with no change of checkout (the clone's ``git status`` was clean afterwards). 5237d50 is release 2.2.
It printed:

.. code-block:: text

   PASS  build (1181 s, peak 4405 MiB)
   PASS  signoff_arc_lane (1365 s, peak 10661 MiB)
   PASS  signoff_arc_lane_130mhz (1346 s, peak 10282 MiB)
   PASS  signoff_mekong_arc (3767 s, peak 11322 MiB)
   PASS  signoff_mekong_arc_130mhz (3344 s, peak 11146 MiB)
   PASS  check-lane (18 s, peak 201 MiB)
   PASS  check-top (2634 s, peak 3982 MiB)
   PASS  check-resets-lane (5 s, peak 264 MiB)
   PASS  check-resets-top (5 s, peak 191 MiB)
   PASS  scan-sim (6 s, peak 630 MiB)
   PASS  reset-sim (1 s, peak 2 MiB)
   PASS  correlate (21 s, peak 591 MiB)
   PASS  power_breakdown (18 s, peak 505 MiB)
   PASS  endpoints (4 s, peak 586 MiB)
   signoff: 14 passed, 0 failed, 6356 s, peak 25513 MiB

Each configuration ended on SIGNOFF PASS under the release bars with nothing pending (``arc_lane`` 31 checks, ``arc_lane_130mhz`` 30, ``mekong_arc`` 32, ``mekong_arc_130mhz`` 31), the ``record`` check passing against ``runs/signoff.csv`` and the planted faults failing as they must (``faults`` 1 of 1 and 2 of 2 in the 118 MHz configurations). Excerpts are in ``runs/``.
The build from the empty folder gave every final DEF, netlist and GDS of the working build byte for byte (lane GDS ``e7f2a53a...``, release 2.1's; top GDS ``68e81bde...``).

.. list-table::
   :header-rows: 1

   * - configuration
     - setup (ns, slow)
     - hold (ns, fast)
     - power (mW)
     - release 2.1
   * - ``arc_lane`` (8.47 ns)
     - +0.919
     - +0.097
     - 40.9
     - +0.919, +0.097, 40.9
   * - ``arc_lane_130mhz`` (7.69 ns)
     - +0.163
     - +0.097
     - 45.0
     - +0.163, +0.097, 45.0
   * - ``mekong_arc`` (8.47 ns)
     - +0.801
     - +0.120
     - 172.1
     - +0.973, +0.112, 172.4
   * - ``mekong_arc_130mhz`` (7.69 ns)
     - +0.021
     - +0.120
     - 189.2
     - +0.193, +0.112, 189.5

Every configuration signs off as in release 2.1. The top's setup slack is smaller at both grades, on the pixel reset's recovery (Layout, below).

``runs/signoff.csv`` was renewed before the release commit from one whole ``make signoff RECORD=1`` run of the working build at the same sources (14 steps passed, four SIGNOFF PASS, 5,380 s, peak 24,458 MiB or 23.9 GiB; the commit that renewed it says 24.5 GiB, reading thousands of MiB as GiB), and the release run's record check passed against it in all four configurations.

Both resets (W1)
----------------

In release 2.1 ``hresetn`` set ``u_ahb_slave.fifo_alive``, the flop through which the slave sees the FIFO read side's reset.
With both resets released together, or ``hresetn`` released while ``pix_rst_n`` still held the read side, a ``SUM_LEVEL``, ``SUM_HEAD`` or ``SUM_POP`` at the first ``hclk`` edge after ``hresetn`` rose was therefore answered OKAY with no wait state, from a read side that ``u_summary_fifo.u_read_reset`` still held.
At that edge ``fifo_alive`` sampled the read side's reset, so the next reads were refused until the third edge after ``pix_rst_n`` rose, and the host saw OKAY, ERROR, ERROR, OKAY.

The fix is one reset value: ``hresetn`` now clears ``fifo_alive`` to the closed value.
The specification moved first (Clocks and resets, Both resets, and the first cycles after ``hresetn``).
It numbers the ``hclk`` edges after ``hresetn`` rises ``E1``, ``E2`` and so on, names ``P`` the first edge after ``pix_rst_n`` rises, and gives the reply of ``ID``, a pixel-domain register and each FIFO register at every edge for any release order.
Released together, both kinds of register are refused at ``E1`` to ``E3`` and answered from ``E4``, and each cycle that ``pix_rst_n`` stays low after ``hresetn`` adds one edge.
After ``hresetn`` alone the FIFO registers are now refused at ``E1`` and answered from ``E2``, which the integration notes name as the one change that software sees.

The reset-domain check still passes with every crossing listed (``check_reset_domains: PASS, 21 crossings, each listed and handled`` on the final top netlist), since ``fifo_alive`` is cleared by the same assertion that drives the ``hresetn`` term of its input.

The testbench's ``resets`` run now checks 540 single accesses, each after a fresh release: ``ID``, ``THRESHOLD_0_5``, ``SUM_LEVEL``, ``SUM_HEAD`` and ``SUM_POP`` at every edge from ``E1`` to one past the window, for ``hresetn`` alone and for ``pix_rst_n`` released two cycles before to three cycles after ``hresetn``, at three pixel phases.
The bench finds ``E1`` and ``P`` from the times at which it drove the resets and applies the specification's rule, so the window is not written per offset.
It replaces release 2.1's allowance of up to three refused pixel reads after both resets.
The reader model of the other runs refuses the FIFO registers at ``E1`` after any ``hresetn`` as well, and the ``hresetn`` pulse in traffic now requires the two-cycle ERROR there.

The check was seen to fail three times by hand, in the simulator at both periods (the ``resets`` run alone), with each edit reverted afterwards:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - change
     - first lines printed
   * - release 2.1's reset value of ``fifo_alive``
     - ``SUM_LEVEL in the first cycle after hresetn: resp 0 after 0 waits (shape 0), two-cycle ERROR expected``; ``SUM_LEVEL at E1, pix_rst_n released 0 cycles after hresetn, pixel phase 1.41 ns: OKAY after 0 wait states, two-cycle ERROR expected``
   * - window one edge longer (refused to ``P+3``)
     - ``SUM_LEVEL at E2, pix_rst_n released 2 cycles before hresetn, pixel phase 1.41 ns: OKAY after 0 wait states, two-cycle ERROR expected``, and for every offset at ``E(d+4)``
   * - window one edge shorter (refused to ``P+1``)
     - ``SUM_LEVEL at E3, pix_rst_n released 0 cycles after hresetn, pixel phase 1.41 ns: ERROR after 1 wait state, OKAY after 0 wait states expected``, and for every offset at ``E(d+3)``

The function group of all four configurations passed on the new bench (``signoff run ... --only lock,design,bench,mutants,coverage``), with the mutant and coverage figures of release 2.1: lane 29 of 30 and 19 of 20, top 29 of 30 and 20 of 20, lines and branches 100% and 100% at the lane and 100% and 98.1% at the top.
No mutant of ``fifo_alive`` was drawn.

One reviewer with no part in the change read the requirements, the specification and the change, and worked the resets and the mode changes through the RTL in small simulations of their own (312 accesses at release offsets from -3 to +4 and three pixel phases matched the rule).
The findings are rows X1 to X8 of the design review.
X1 (the bench still required OKAY at ``E1`` after ``hresetn`` alone) and X2 (no test of the new rule) are closed by the bench above.
X3 is stated rather than removed: a FIFO register read whose address phase ends at the edge at which ``fifo_alive`` samples a ``pix_rst_n`` assertion is answered OKAY with 0 from a read side already in reset, because refusing it would need the asynchronous reset in the slave's decision flops or a wait state on every FIFO read.
X4 (leaving test mode without a reset can hang the bus) is closed by a rule in the specification and the integration notes, with no run behind it.
X5 to X8 were corrections of the documents.

Layout
------

The top was rebuilt, and the lane's stages were up to date, so its GDS is release 2.1's ``e7f2a53a...``.
Synthesis gave the top 7,023 cells against 7,159, with the same 2,412 registers: the one changed reset value moved the mapper's result (175 fewer ``inv_1``, 55 fewer ``or2_1``), and the sign-off's equivalence check proves the netlist against the RTL.

The first top built from the new netlist failed the 130 MHz sign-off's recovery check by 0.328 ns, on ``pix_rst_n`` into ``u_pix_reset_east.second_stage``.
The pixel reset's port budget counts from the clock arrival of a late register of the top, and that arrival had grown from 2.60 to 3.38 ns: with the whole library to choose from, the tree builder had put a ``buf_4`` at the ``pix_clk`` root and a ``buf_1`` on the trunk (insertion 1.22 to 2.94 ns, against 0.56 to 2.28 ns in release 2.1).
The lane had met the same behaviour in release 2.1, and the top's tree is now built from the lane's list of inverters and buffers (``flow/top/cts.tcl``).
The insertion came back to 0.56 to 2.26 ns, and the recovery passes:

.. list-table::
   :header-rows: 1

   * - top at 7.69 ns, slow corner
     - release 2.1
     - first build
     - release 2.2
   * - pixel reset recovery into ``u_pix_reset_east.second_stage``
     - +0.19 ns or more
     - -0.328 ns
     - +0.021 ns
   * - clock arrival of the port budget's reference register
     - 2.60 ns
     - 3.38 ns
     - 2.58 ns
   * - ``pix_clk`` insertion after the tree
     - 0.56 to 2.28 ns
     - 1.22 to 2.94 ns
     - 0.56 to 2.26 ns

The recovery path is still the top's worst at 7.69 ns, and its slack is smaller than release 2.1's +0.193 ns.
The reset's route from the pin to the east strip's second stage now passes nine buffers in 1.16 ns, where release 2.1's worst such path, into ``u_lane3_reset``, passed five in 0.91 ns, and the shift-mode delay cell before the stage adds 0.32 ns.
The 118 MHz top has +0.801 ns on the same path.

Kit's extra DRC rules
---------------------

Both runs ran to the end on the release's GDS files with the lanes checked at their own level, from ``make extra-rules-lane`` and ``make extra-rules-top`` in the working build, whose GDS files the release run rebuilt byte for byte:

.. list-table::
   :header-rows: 1

   * - level
     - GDS (SHA-256)
     - verdict
     - markers
     - wall time
     - peak memory
   * - lane
     - ``e7f2a53a...``
     - ``PASS drc 3 of 3 items passed``, 862 rules and density
     - 0
     - 7,789 s
     - 6.96 GiB
   * - top
     - ``68e81bde...``
     - ``PASS drc 3 of 3 items passed``, 862 rules and density
     - 0
     - 4,648 s
     - 9.87 GiB

Both shared the machine with the record run and the testbench work, so their times are longer than a quiet machine gives (release 2.0's lane run took 6,514 s and release 2.1's top run 3,746 s).

The lane's run is the slower although the top's GDS holds the lanes.
Both runs take the deck in flat mode on one thread (``run_mode=flat``, ``threads=1``, as the sign-off runs it), and the top's run takes the lanes as black boxes: the GDS that it checks holds no ``arc_lane`` cell.
So the top's run checks 8.16 million shapes over 10.47 mm2, most of them decap and fill cells and the top's routing, while the lane's run checks 7.75 million shapes over 2.06 mm2, five times as dense, with 4,863 scan flip-flops, the memories' pin rows and 24 Metal1 polygons of up to 5,792 vertices and 30 Metal3 polygons of up to 584 along them.
The memories themselves are the kit's black boxes in both.
The deck's mode is not the cause.
We ran the same deck by hand in deep mode on the lane's checked GDS (``klayout -b -r sg13g2_maximal.drc -rd run_mode=deep -rd threads=1``, beside the record run): it took 7,091 s and 2.1 GiB and gave 0 markers, hardly faster than the flat run, whose extra-rules deck took 7,616 s of the sign-off's 7,789 s (the main deck and the density rules ran beside it), both on a loaded machine.
So the time follows the shapes in the checked area, and the top's run is the faster only because it leaves the lanes out; with the lanes in, its flat content would be about 8.2 + 4 x 7.7 million shapes.
We did not time the deck rule by rule, since its log gives only the whole run's time.

Memory and concurrency
----------------------

``make signoff`` now samples the resident memory of each step's processes every second and prints the peak beside the step's time (``scripts/peak_memory.py``; shared pages count once per process, so the sums lean high).
The steps run as in release 2.1: the build, then the project checks at two threads beside the sign-offs, the two lane grades side by side at four threads each, then the two top grades side by side, then the power breakdown, the correlation and the endpoint list.

Peaks of the release run, sampled each second:

.. list-table::
   :header-rows: 1

   * - step
     - runs beside
     - wall time (s)
     - peak (MiB)
   * - build (eight threads)
     - nothing
     - 1,181
     - 4,405
   * - lane sign-off, 118 MHz and 130 MHz (four threads each)
     - each other and the project checks
     - 1,365 and 1,346
     - 10,661 and 10,282
   * - top sign-off, 118 MHz and 130 MHz (four threads each)
     - each other and ``check-top``
     - 3,767 and 3,344
     - 11,322 and 11,146
   * - ``check-top`` (flat timing, IR, TopMetal2, spares, decap, stricter antenna; two threads)
     - the sign-offs
     - 2,634
     - 3,982
   * - other project checks, correlation, power breakdown, endpoints
     - the sign-offs, or nothing
     - 1 to 21 each
     - 2 to 630
   * - whole run
     - \-
     - 6,356
     - 25,513 (24.9 GiB), at 3,686 s, with both tops and ``check-top`` running
   * - ``make extra-rules-lane``, ``make extra-rules-top`` (working build, two threads)
     - the record run and other work
     - 7,789 and 4,648
     - 7,128 and 10,103

The record run of the working build peaked at 24,458 MiB, with the tops at 11,593 and 11,315 MiB and the lanes at 8,404 and 9,170 MiB.

The whole run's peak stays under 40 GiB with the two top grades side by side, so the order of release 2.1 is kept.
Release 2.1's top sign-off was stopped by the kernel when it ran beside two extra-rules runs, a DRC of its own and other work; the extra-rules runs are not part of ``make signoff`` and take 7 and 10 GiB, so they are run after it or on another machine.

Power breakdown
---------------

``make power-breakdown`` (``scripts/power_breakdown.py``) splits each sign-off run's workload power from the power check's own instance table, so it carries the same typical corner, workload activity and parasitics.
The groups add up to the sign-off's total within 1 uW, or the script fails, and every group figure equals the sign-off's own (``macro_power_mw``, ``sequential_power_mw``, ``clock_power_mw``, ``combinational_power_mw``) except five antenna diodes on clock nets at the top (25 pW).
Registers include their own clock pins' internal power; the clock network is the tree's buffers and inverters and the clock gates.
Leakage is about 0.1% of the total at both levels.
The full tables, written by the release run, are the run record "Workload power by group and unit".

.. list-table::
   :header-rows: 1

   * - group (mW)
     - lane 118 MHz
     - lane 130 MHz
     - top 118 MHz
     - top 130 MHz
     - die 118 MHz
     - die 130 MHz
   * - memories
     - 11.722
     - 12.870
     - 0
     - 0
     - 46.890
     - 51.481
   * - registers
     - 18.814
     - 20.691
     - 5.131
     - 5.614
     - 80.386
     - 88.377
   * - clock network
     - 5.019
     - 5.523
     - 2.578
     - 2.819
     - 22.655
     - 24.910
   * - combinational logic
     - 5.362
     - 5.892
     - 0.759
     - 0.829
     - 22.206
     - 24.395
   * - of which leakage
     - 0.039
     - 0.039
     - 0.059
     - 0.059
     - 0.214
     - 0.214
   * - total
     - 40.917
     - 44.975
     - 8.469
     - 9.261
     - 172.136
     - 189.163

The die column opens each lane into its own groups (four times the lane's figures, plus the top's).
In the lane, flip-flops keep their unit's name and the rest are placed by a stated rule: a combinational cell goes to the units of the register and memory pins that its fan-out cone reaches, and a clock cell to the units of the sinks that it drives, each by pin count.
Of the lane's 40.917 mW at 118 MHz, 30.536 mW are placed by name and 10.381 mW by the rule.

.. list-table::
   :header-rows: 1

   * - lane unit
     - 118 MHz (mW)
     - share
     - 130 MHz (mW)
   * - memories (``u_memories``, the four memories and their address and write registers)
     - 15.613
     - 38.2%
     - 17.151
   * - window and control (``u_window``, ``current_q``, ``rotation``, stage pipelines, output registers, spares)
     - 13.539
     - 33.1%
     - 14.885
   * - SAD bank (``u_sad_bank``)
     - 4.228
     - 10.3%
     - 4.649
   * - interpolation (``g_interpolator``)
     - 3.948
     - 9.6%
     - 4.341
   * - median and threshold (``u_median``, ``u_thresholds``, ``u_residual``)
     - 2.009
     - 4.9%
     - 2.210
   * - offset estimator (``u_estimator``)
     - 1.579
     - 3.9%
     - 1.739

Registers are the largest group at both levels (46% of the lane), ahead of the memories (29%), and the registers of ``u_window``, ``current_q`` and ``rotation`` take 8.3 mW of the lane's 13.5 mW of window and control.
This is the ground for a power recovery at 130 MHz and changes nothing in this release.

Everything else, on the release layouts
---------------------------------------

Measured in the working build's record run, whose DEF and GDS files the release run rebuilt byte for byte, and in the release run itself.

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - release 2.2
     - release 2.1
   * - outlines and pins
     - as before
     - lane 3,302.88 x 623.70 um, top 3,610 x 2,900 um; pins unchanged (``goals``, ``frozen`` in each sign-off)
     - the same
   * - flat timing at 7.69 ns (``make check-timing-top``)
     - met between registers and memories at each corner in every mode
     - functional: setup +0.163 ns at slow, hold +0.097 ns at fast and +0.220 ns at slow between registers and memories; over all endpoints setup +0.163 ns and hold +0.054 ns at fast, -0.039 ns at slow on the pixel data inputs into ``u_band_split``; shift and capture met
     - setup +0.163 ns, hold +0.097 ns between registers; over all endpoints hold +0.154 ns at slow and +0.008 ns at fast
   * - static IR, lane and top summed at 1.25 times the 130 MHz workload
     - 2% (lane 0.6%, top 1.0%)
     - VDD (0.056% + 0.235%) x 1.25 = 0.365%, VSS (0.049% + 0.212%) x 1.25 = 0.326%
     - 0.383%, 0.349%
   * - static IR from the ten taps at 1.25 times the peak estimate scaled to 130 MHz (``make check-ir-top``)
     - 1.0% at the top
     - VDD 0.640%, VSS 0.681%
     - 0.637%, 0.683%
   * - spares
     - 1.5%, 150 um
     - lane 2.13%, 116.7 um; top 1.57%, 136.0 um
     - lane 2.13%, 116.7 um; top 1.67%, 139.2 um
   * - decap
     - half the free row space
     - lane 60.0%, top 54.9%
     - lane 60.0%, top 54.7%
   * - TopMetal2 spacing, stricter antenna deck
     - 5 um; 0 markers
     - 5.0 um; 0 markers within a ratio of 220
     - the same
   * - lane starting utilization
     - 52%
     - 52.0% (54.9% final)
     - the same
   * - reset-domain crossings, lane views
     - listed and handled; no arc
     - top 21 crossings handled, lane none; no arc in 6 views
     - the same
   * - scan shift through all 24 chains, four-state reset simulation
     - pass
     - pass (``make scan-sim``, ``make reset-sim``)
     - pass
   * - ``make correlate``
     - within 20 ps at both levels and grades
     - within 3 ps: top setup +0.018/+0.021/+0.021 ns at 7.69 ns and +0.798/+0.801/+0.801 ns at 8.47 ns (flow, flat, sign-off), lane setup +0.163 and +0.919 ns in all three, hold +0.097 ns (lane) and +0.120 ns (top) in all three
     - within 6 ps
   * - ``make endpoints``
     - report
     - 343 endpoints in 18 families under 0.756 ns at 8.47 ns, the worst a lane memory's read data register (+0.919 ns, +0.163 ns at 7.69 ns)
     - not run

The flat check judges paths between registers and memories only, because the port budgets follow the top's mean clock arrival, which the lanes' registers shift in a flat reading; the sign-off holds the ports to the top's budgets and passes them (top hold +0.120 ns).
Its all-endpoint hold at slow is now negative on pixel data inputs into ``u_band_split``, by at most 0.039 ns and 0.268 ns in total, where release 2.1 read +0.154 ns there and +0.008 ns at fast.
The endpoint list reads port paths flat with the source constraints, so its pixel reset recovery (+0.261 ns projected to 7.69 ns) is not the sign-off's +0.021 ns.

Cells, area and power
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - lane, synthesized cells
     - 20,141
     - 20,141
   * - lane, cell area (um2)
     - 515,094
     - 515,094
   * - top, synthesized cells
     - 7,159
     - 7,023
   * - top, placed cells
     - 15,084
     - 14,380
   * - top, cell area (um2)
     - 266,292
     - 258,797
   * - logic cells on the die
     - 83,595
     - 83,465
   * - lane power, 118 / 130 MHz (mW)
     - 40.9 / 45.0
     - 40.9 / 45.0
   * - die power, 118 / 130 MHz (mW)
     - 172.4 / 189.5
     - 172.1 / 189.2

Hand-off
--------

``make handoff`` in the release run wrote these files (SHA-256, first 16 digits, and size in bytes).
The lane's files are release 2.1's, but for its three SPEF files, which differ only in their ``*DATE`` line; every top file is new.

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
   4a63af08e9706851     32718400 arc_lane/final_fast.spef
   43b934a6c2f27c1b     32718400 arc_lane/final_slow.spef
   f09225e7e8a998d9     32718397 arc_lane/final_typ.spef
   68e81bde68a3a9f2     81626976 mekong_arc/final.gds
   51e96cb538d6e4f2      5977780 mekong_arc/final.v
   a8d6541a96d9541a     16440108 mekong_arc/final_fast.spef
   ddf9ae737ad86a85     16440108 mekong_arc/final_slow.spef
   62228f0f9a6768ec     16440105 mekong_arc/final_typ.spef
   8264b2b7b965ce73       286604 mekong_arc/mekong_arc.lef
   2da08dd387a2f8fd       293014 mekong_arc/mekong_arc_capture.sdc
   770243ba2cf025e3      2199085 mekong_arc/mekong_arc_fast.lib
   a5d9db340e67ef75       292821 mekong_arc/mekong_arc_func_118mhz.sdc
   1c62be5633e1e80b       292821 mekong_arc/mekong_arc_func_130mhz.sdc
   714b76b5b1b19192       293014 mekong_arc/mekong_arc_shift.sdc
   4e50e64e096bd2b9      2194070 mekong_arc/mekong_arc_slow.lib
   81f023622efbf494      2197341 mekong_arc/mekong_arc_typ.lib

What changed from 2.1
---------------------

- RTL: ``hresetn`` clears ``u_ahb_slave.fifo_alive``.
- Specification and notes: the replies after both resets for any release order, the FIFO read taken at the edge that samples a pixel reset, the rule for leaving test mode, ``E0`` defined and the reset length per grade; review rows W1 and X1 to X8; the integration notes' release 2.2 section.
- Testbench: the ``resets`` run's exact replies after a release, and the reader model's refusal at ``E1``.
- Layout: the top's clock tree from a list of inverters and buffers; the top is a new database, the lane is release 2.1's.
- Flow: ``make signoff`` measures each step's memory and gains the power breakdown and the endpoint list as steps; ``make power-breakdown`` and its bad-input case.

What was not run
----------------

- No run asserts ``pix_rst_n`` at chosen times before the edge that ends a FIFO register read's address phase, so X3's reply (OKAY with 0) is stated and accepted by the bench, not compared.
- No run leaves test mode from a scan-loaded state (X4); the rule rests on the integration notes.
- The minimum reset length of 40 ns is not exercised by the new sweep, whose resets are 70 ns (``hresetn``) and longer.
- The ``edges`` run fails in the four-state simulator at both periods with 25 mismatches (``OFFSET_L`` bits 30 to 28 read X in windows 16 and 17) and passes in Verilator, which the sign-off uses. It failed the same way before this release's change. A suspected cause, not investigated: the saturation flags of ``u_sad_bank`` come from sums over memory words not yet written in the 70-line sector, and a history clear does not clear them.
- The extra-rules runs are not part of ``make signoff`` and ran in the working build; their GDS files are the release run's by hash.
- The extra-rules runs were not started beside a ``make signoff`` of their own build. With their 7.0 and 9.9 GiB on top of its 24.9 GiB the machine would come over the 40 GiB bound, so they run after it.
