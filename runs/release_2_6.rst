Release 2.6
===========

Release 2.6 keeps the lanes' TopMetal2 fill 3 um or more from every TopMetal2 shape of the top, as the kit asks (TM2Fil.c), and adds a check of the lane outlines that the top's sign-off cannot make.
The lane is release 2.5's, byte for byte (GDS ``babaa824...``). The top is a new layout from its grid stage on.
Ports, pins, pin order, outlines, memories, channels, taps, port delays, the three modes, full scan, the power window, throughput and the latency of exactly 14 pixel clocks are as in release 2.5, and both grades sign off on one layout at each level.

Release run
-----------

The release run was ``make signoff RELEASE=1 THREADS=8`` on a fresh clone of commit 1f79f99 with an empty build folder, from its start to its end with no change of checkout. 1f79f99 is release 2.6.
It printed:

.. code-block:: text

   PASS  build (812 s, peak 3737 MiB)
   PASS  signoff_arc_lane (1261 s, peak 9421 MiB)
   PASS  signoff_arc_lane_130mhz (1290 s, peak 7932 MiB)
   PASS  signoff_mekong_arc (2476 s, peak 11505 MiB)
   PASS  signoff_mekong_arc_130mhz (2776 s, peak 11929 MiB)
   PASS  check-interface-top (648 s, peak 2122 MiB)
   PASS  check-lane (12 s, peak 196 MiB)
   PASS  check-top (1937 s, peak 4140 MiB)
   PASS  check-resets-lane (4 s, peak 270 MiB)
   PASS  check-resets-top (3 s, peak 194 MiB)
   PASS  scan-sim (4 s, peak 845 MiB)
   PASS  reset-sim (2 s, peak 2 MiB)
   PASS  reset-x3 (8 s, peak 481 MiB)
   PASS  reset-x4 (13 s, peak 3912 MiB)
   PASS  reset-minimum (25 s, peak 641 MiB)
   PASS  correlate (17 s, peak 1226 MiB)
   FAIL  check-ports-top (11 s, peak 564 MiB, log: build/signoff_logs/check-ports-top.log)
         check_lane_ports: FAIL, pin checks outside their budgets: 383, other problems: 0, in 4 readings
   PASS  power_breakdown (9 s, peak 524 MiB)
   PASS  endpoints (3 s, peak 604 MiB)
   signoff: 18 passed, 1 failed, 4920 s, peak 22985 MiB

Each configuration ended on SIGNOFF PASS under the release bars (``arc_lane`` 31 checks, ``arc_lane_130mhz`` 30, ``mekong_arc`` 32, ``mekong_arc_130mhz`` 31), with the ``goals`` check holding the two 130 MHz power goals, the ``record`` check passing against ``runs/signoff.csv`` and the planted faults failing as they must.
The build from the empty folder gave every final DEF, netlist and GDS of the working build byte for byte (lane GDS ``babaa824...``, top GDS ``9f16cfa9...``, top DEF ``2e5e88f1...``, SHA-256).
One of the project's own steps failed, and stays open in ``tb/pending``: ``check-ports-top``, with the same 383 readings as on the working build.

TopMetal2 at the lane outlines
------------------------------

The top's grid continues the lanes' pattern of supply columns into the strips, and each TopMetal2 strap covers its column and reaches 14 um away from the other rail's column of its pair.
The strip grid's two columns next to the lanes, at x = 149.24 and 3,461.64 um (2.36 and 3.16 um outside the outlines at 153.60 and 3,456.48 um), have their partners away from the lanes, so their straps reached towards them, to x = 158.74 and from x = 3,452.14 um.
A lane's TopMetal2 fill keeps clear only of its own columns' corridors and starts 3 um inside its outline; its first squares stand at x = 159.47 and up to 3,451.01 um, 0.73 and 1.13 um from those straps.
Flattened, release 2.5's top GDS (``6a8a57b5...``) gave 376 such pairs under 3 um, 188 at each edge of the four lanes, and none elsewhere (a KLayout separation of TopMetal2 against its fill, run by hand).

The top's sign-off did not show them.
It takes each lane as a black box: near the top's shapes it keeps the lane's drawn metal on each layer, so that spacing to it is checked, but not the lane's fill, which the lane draws on the filler datatype, so no rule between a lane's fill and the top's metal is measured at the top.
The row ``mekong_arc*:drc:rule/*Fil*`` in ``tb/pending`` lists this as a limit of the tool (``tool:``); it covers no failing item, and each top run notes that nothing fails under it.

The mend is in the top's grid script (``flow/top/pdn.tcl``): a strap of a strip column whose span reaches within 1 um of the lanes' outline ends 1 um outside it.
The two straps are now 7.86 um (x = 144.74 to 152.60 um) and 8.66 um wide (x = 3,457.48 to 3,466.14 um), still over their 4 um columns, so their TopVia2 arrays are those of full straps, and the TM2.bR gap of 5 um to their partners is unchanged (``make check-tm2-top``: closest wide pair 5.0 um).
The grid report gives ``strip straps narrowed to end 1.0 um outside the lanes 2``.
No other TopMetal2 of the top enters a lane outline: the bars lie outside the lanes, and the top's own TopMetal2 fill keeps 4.9 um from the outlines.
With the changed grid, the top's placement and routing came out different (the instances of the two top GDS files compared; the flow repeats a layout exactly from the same inputs, as every release run showed).

Lane interface check
--------------------

``make check-interface-top`` (``scripts/check_interface_drc.py``) stands in for what the sign-off leaves out.
It cuts windows out of the top's GDS, flattens each with the lanes' shapes and fill in, and runs the kit's main deck (``ihp-sg13g2.drc``) and its extra deck (``sg13g2_maximal.drc``) on each, with the options of the sign-off's own runs (one thread, flat, recommended rules in):

- 88 band windows, 24 um across each side of each lane outline and at most 400 um long, overlapping so that every place within 10 um of an outline lies inside the counted part of one;
- one window of the whole die on TopMetal1, TopVia2 and TopMetal2 alone, the only layers that the top draws over the lanes.

Every marker counts but those in a 2 um band at a window's edge, where a cut polygon is smaller than on the die, and the off-grid markers that lie wholly inside one of the kit's memories, whose own Metal1 pin corners are 1 nm off the grid (80 markers on release 2.5's top, in ``RM_IHPSG13_1P_BLDRV``; the sign-off takes the kit's memories as right). A deck that does not finish, or whose log does not say so, fails the check.

.. list-table::
   :header-rows: 1

   * - input
     - result
     - time
   * - release 2.5's top GDS (``6a8a57b5...``), 8 jobs
     - ``check_interface_drc: FAIL, markers TM2Fil.c 754 in 17 window runs``: 23 in each of the 16 band windows along the lanes' west and east edges, and 386 in the top-metal window
     - 338 s
   * - release 2.6's top GDS, 8 jobs, by hand
     - ``check_interface_drc: PASS, 89 windows, 178 deck runs, no marker counted``
     - 299 s
   * - release 2.6's top GDS, 4 jobs, in ``make signoff RECORD=1``
     - PASS, as above
     - 612 s
   * - ``case-interface-top`` (``tests/cases/tm2_fill_edge.py``)
     - passes on a strap that ends 1 um outside a block's outline; ``check_interface_drc: FAIL, markers TM2Fil.c 8 in 2 window runs`` on one that reaches 5.14 um into it, 0.73 um from the block's fill
     - about 40 s

Working build
-------------

``make signoff THREADS=8 RECORD=1`` on the working build at commit e72001b (the top's layout last changed at 05a1c6d) wrote ``runs/signoff.csv`` and printed:

.. code-block:: text

   PASS  build (32 s, peak 530 MiB)
   PASS  signoff_arc_lane (1189 s, peak 8492 MiB)
   PASS  signoff_arc_lane_130mhz (1111 s, peak 11102 MiB)
   PASS  signoff_mekong_arc (2217 s, peak 11819 MiB)
   PASS  signoff_mekong_arc_130mhz (2152 s, peak 11698 MiB)
   PASS  check-interface-top (612 s, peak 2117 MiB)
   PASS  check-lane (14 s, peak 193 MiB)
   PASS  check-top (1584 s, peak 4159 MiB)
   PASS  check-resets-lane (4 s, peak 270 MiB)
   PASS  check-resets-top (3 s, peak 148 MiB)
   PASS  scan-sim (4 s, peak 470 MiB)
   PASS  reset-sim (1 s, peak 17 MiB)
   PASS  reset-x3 (5 s, peak 481 MiB)
   PASS  reset-x4 (11 s, peak 3566 MiB)
   PASS  reset-minimum (20 s, peak 524 MiB)
   PASS  correlate (17 s, peak 921 MiB)
   FAIL  check-ports-top (12 s, peak 550 MiB, log: build/signoff_logs/check-ports-top.log)
   PASS  power_breakdown (11 s, peak 520 MiB)
   PASS  endpoints (3 s, peak 526 MiB)
   signoff: 18 passed, 1 failed, 3482 s, peak 23090 MiB

The build step found every stage up to date, since the layouts had been built by hand from the same files before the run.
All four configurations ended on SIGNOFF PASS (``arc_lane`` 30 checks, ``arc_lane_130mhz`` 29, ``mekong_arc`` 31, ``mekong_arc_130mhz`` 30), with the two 130 MHz power goals held; the record check wrote its figures and compared none.
Both top runs noted ``nothing fails under the pending row mekong_arc*:drc:rule/*Fil*``, as a ``tool:`` row allows.

Margins, power and IR
---------------------

.. list-table::
   :header-rows: 1

   * - configuration
     - setup (ns, slow)
     - hold (ns, fast)
     - power in the window (mW)
     - release 2.5
   * - ``arc_lane`` (8.47 ns)
     - +1.034
     - +0.118
     - 69.11
     - the same
   * - ``arc_lane_130mhz`` (7.69 ns)
     - +0.278
     - +0.118
     - 76.12 (goal 76.4)
     - the same
   * - ``mekong_arc`` (8.47 ns)
     - +1.101
     - +0.085
     - 286.75
     - +1.239 / +0.085 / 286.71
   * - ``mekong_arc_130mhz`` (7.69 ns)
     - +0.345
     - +0.085
     - 315.77 (goal 317.3)
     - +0.459 / +0.085 / 315.72

The top's worst setup at 7.69 ns is the pixel reset's recovery from ``u_pix_reset_east.second_stage`` into ``u_summary.captured_sector[0]`` (+0.345 ns); its worst hold is the removal of ``pix_rst_n`` into ``u_pix_reset_west.second_stage`` at fast in shift and capture (+0.085 ns), where the synchronizers are bypassed; in the functional mode the worst hold at fast is +0.155 ns.
The top's registers are clocked at a mean of 2.098 ns at slow (``pix_clk``; ``hclk`` 0.722 ns).
Flat timing across the hierarchy (``make check-top``): functional setup +0.278 ns at slow, hold +0.381 ns at slow and +0.136 ns at fast; shift and capture setup +15.225 ns, hold +0.085 ns at fast.
Static IR at 1.25 times the window power at 130 MHz: VDD (0.166% + 0.411%) x 1.25 = 0.722%, VSS (0.058% + 0.338%) x 1.25 = 0.495% (limit 2%); the top's worst VDD point is ``input189`` in the west strip (16.5, 1,111.6 um). From the taps, top VDD 0.579% and VSS 0.570% (limit 1%).
Spares at the top 1.67% of the cell area, farthest flip-flop 137.3 um; decap 54.9% of the free row space; the stricter antenna deck 0 markers; TopMetal2 65.18% of the die (maximum 70%).

Lane port check
---------------

``make check-ports-top`` still fails: 383 of 7,664 pin readings are outside the lanes' budgets, all on the top's side (571 in release 2.5).
142 ``out_*`` pins a grade read up to -0.077 ns of hold at fast, ``stat_*`` up to -0.244 ns at slow, ``cfg_wdata`` reaches ``u_lane3`` 0.732 ns late at slow, ``cfg_busy`` -0.280 ns, ``in_ref_ok[0]`` of ``u_lane0`` -0.403 ns, and ``scan_out`` -0.514 ns at 7.69 ns (``tb/pending``).

Not run
-------

- The kit's extra DRC rules ran on the working build's top GDS, which the release run rebuilt byte for byte, outside the sign-off (``make extra-rules-top``: ``PASS drc 3 of 3 items passed``, 2,929 s, with the lanes as black boxes). The deck printed 7 markers inside the lanes' outlines (M2.d 3 near the south edge of ``u_lane2`` at x = 1,762 to 1,858 um, M4.d 4 at x = 1,826.3 um 3.2 um inside the south edge of each lane), where the black-box view cuts the lanes' metal; the sign-off did not count them, and ``make check-interface-top``, which runs the same deck on flattened windows that hold these places with the lanes' whole shapes, counted none there.
- The lane's GDS is release 2.5's, on which the kit's extra rules ran with 0 markers (run record "Release 2.5"); they were not run on it again.
- ``make register-groups`` was not run again.
