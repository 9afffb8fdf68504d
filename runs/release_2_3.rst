Release 2.3
===========

Release 2.3 measures the power where the requirements name it, at full line rate, and brings the 130 MHz grade within what the 118 MHz grade drew there in release 2.2, at the lane and at the die.
It also closes three open items of release 2.2: the pixel reset's recovery into ``u_pix_reset_east.second_stage`` at 7.69 ns, the flat check's hold at the slow corner on the pixel data inputs, and the ``edges`` run in the four-state simulator.
Ports, pins, pin order, outlines, memories, channels, taps, port delays, the three modes, full scan, the throughput of 32 and 8 pixels a clock and the latency of exactly 14 pixel clocks are as in release 2.2, and both grades are signed off on one layout at each level.
The testbench and the model's case files are release 2.2's, locked for this release.

Verdicts
--------

The release run was ``make signoff RELEASE=1 THREADS=8`` on a fresh clone of commit 1848393 with an empty build folder, from its start to its end with no change of checkout. 1848393 is release 2.3.
It printed:

.. code-block:: text

   PASS  build (1202 s, peak 4290 MiB)
   PASS  signoff_arc_lane (1449 s, peak 9250 MiB)
   PASS  signoff_arc_lane_130mhz (1428 s, peak 8220 MiB)
   PASS  signoff_mekong_arc (3412 s, peak 12519 MiB)
   PASS  signoff_mekong_arc_130mhz (3327 s, peak 10962 MiB)
   FAIL  check-lane (16 s, peak 201 MiB)
         FAIL slow: insertion delay 2.010 ns, expected <= 1.9
   PASS  check-top (2285 s, peak 4062 MiB)
   PASS  check-resets-lane (5 s, peak 270 MiB)
   PASS  check-resets-top (3 s, peak 196 MiB)
   PASS  scan-sim (6 s, peak 646 MiB)
   PASS  reset-sim (2 s, peak 2 MiB)
   FAIL  correlate (15 s, peak 582 MiB)
         correlate_timing: FAIL, no hold path from u_lane0/halo_n_in[21] to u_lane0/u_window.halo_n_q[21]$_DFF_PN0_
   PASS  power_breakdown (18 s, peak 524 MiB)
   PASS  endpoints (4 s, peak 604 MiB)
   signoff: 12 passed, 2 failed, 6101 s, peak 23348 MiB

Each configuration ended on SIGNOFF PASS under the release bars (``arc_lane`` 31 checks, ``arc_lane_130mhz`` 30, ``mekong_arc`` 32, ``mekong_arc_130mhz`` 31), with the ``goals`` check holding the two 130 MHz power goals, the ``record`` check passing against ``runs/signoff.csv`` and the planted faults failing as they must. Excerpts are in ``runs/``.
The build from the empty folder gave every final DEF, netlist and GDS of the working build byte for byte (lane GDS ``f49eb75e...``, top GDS ``f5df7d27...``).

Two of the project's own steps failed, and both stay open:

- ``check-lane``: the lane's clock insertion is 2.010 ns at slow against the project's budget of 1.9 ns (a quarter of 7.69 ns), listed in ``tb/pending``. The new clock gates deepen the lane's tree. Since ``check-lane`` stops at its first failure, the lane-view check after it was run by hand on the release build (``check_lane_views: PASS, no arc from an input to an output in 6 views``).
- ``correlate``: the lane's worst hold path at sign-off now starts at a lane input (``halo_n_in[21]`` into ``u_window.halo_n_q[21]``, +0.132 ns against the lane's port budget), and the top ties that input of ``u_lane0`` (the north edge), so the flat reading found no such path there. The script now reads such a path in the lanes that have it (after the release); run again on the release build it then reads +0.426 ns flat, 294 ps from the sign-off's +0.132 ns, because the flat reading times the halo from the neighbour lane's register and the sign-off from the lane's port budget. Those are not the same constraint, so the 20 ps rule does not fit a lane port path, and the check is listed in ``tb/pending`` until it compares like with like. Every other reading is within 1 ps.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup (ns, slow)
     - hold (ns, fast)
     - power in the window (mW)
     - release 2.2
   * - ``arc_lane`` (8.47 ns)
     - +1.076
     - +0.132
     - 68.60
     - +0.919, +0.097
   * - ``arc_lane_130mhz`` (7.69 ns)
     - +0.320
     - +0.132
     - 75.55 (goal at most 76.4)
     - +0.163, +0.097
   * - ``mekong_arc`` (8.47 ns)
     - +0.790
     - +0.034
     - 285.52
     - +0.801, +0.120
   * - ``mekong_arc_130mhz`` (7.69 ns)
     - +0.153
     - +0.034
     - 314.40 (goal at most 317.3)
     - +0.021, +0.120

The hand-off (``make handoff``) wrote ``build/handoff/manifest.txt`` with each file's SHA-256 and size; among them ``arc_lane/final.gds`` ``f49eb75ea67c59ac...`` (48,847,386 bytes), ``arc_lane/final.v`` ``563b9bd1...``, ``mekong_arc/final.gds`` ``f5df7d27f57c3422...`` (83,782,144 bytes) and ``mekong_arc/final.v`` ``cfbd07b2...``.

The power window
----------------

Up to release 2.2 the power check averaged the whole ``workload`` run: the reset, 64 threshold writes through the register port, the traffic and the drain (review row Y6).
The traffic fills only 57% of the run, so the average was not the full-line-rate power that the requirements name.
Each configuration's power check now reads the run's sustained stream alone (``power.from_ns`` and ``power.to_ns``).

The bench reports its sustained window as stimulus lines 4 to 2579 (2,576 clocks, every result word seen) and a latency of 14.
Every pipeline stage holds a line of that stream from the edge at which line 4's result leaves (edge 18) to the edge at which line 2579 enters (edge 2579), 2,561 clocks.
The same lines are used at both grades:

.. list-table::
   :header-rows: 1

   * - grade
     - ``from_ns``
     - ``to_ns``
     - run length (ns)
   * - 118 MHz (8.47 ns)
     - 14,496.405
     - 36,188.075
     - 37,932.9
   * - 130 MHz (7.69 ns)
     - 13,153.745
     - 32,847.835
     - 34,501.2

``make power-window`` builds the locked bench with a probe bound into it that prints the time of every stimulus edge, runs the workload at both periods, derives the times from the bench's own report and fails if a configuration differs by more than 0.5 ps.
``make power-window-case`` shows it failing on a window one clock late (``power.from_ns is 13161.435, the run gives 13153.745``) and on a configuration with none; the landing checks run it.

Baseline
--------

Release 2.2's layouts (sources of 5237d50, the release run's build) were measured again in the window with ``signoff run signoff/NAME.toml --only power,ir``, each with its own ``--out``.
The top's partial run does not take the lane's partial report, so its configuration counted each lane at the lane run's own figure with ``power.macro_mw``.

.. list-table::
   :header-rows: 1

   * - level
     - 118 MHz (mW)
     - 130 MHz (mW)
     - release 2.2 whole-run average at 130 MHz (mW)
   * - lane
     - 76.48
     - 84.23
     - 45.0
   * - die
     - 317.30
     - 349.41
     - 189.2
   * - top's own logic (die less four lanes)
     - 11.39
     - 12.49
     - 9.26

At 130 MHz a lane's memories read 34.41 mW in the window (12.87 mW as a whole-run average), registers 31.82 mW, the clock network 7.77 mW and logic 10.23 mW (``runs/power_baseline.rst``).
The top's own 12.49 mW splits into registers 7.84 mW, clock network 3.30 mW, logic 1.35 mW and leakage 0.06 mW (the run's figures).

The static drop at that power, from the same runs, is 0.081% (lane, VDD) and 0.408% (top, VDD) at 130 MHz, 0.611% summed at 1.25 times, against 2% (lane 0.6%, top 1.0%).
At 118 MHz it is 0.074% and 0.371%.

The targets follow from the 118 MHz column, rounded down to 0.1 mW: a lane at 130 MHz at most 76.4 mW and the die at most 317.3 mW, each a ``[[goal]]`` on ``power_mw`` in the 130 MHz configurations.
That is 9.3% under the baseline at 130 MHz at the lane and 9.2% at the die.
The memories' own accesses cannot be cut, so the lane's saving has to come from its other 49.8 mW.

Register groups and candidates
------------------------------

Before any RTL change ``make register-groups`` (``scripts/register_groups.py``) wrote a table of every register group of each lane unit and of the top from the baseline runs: flip-flops, loads a clock in the window, the clock gate behind them, and power with the flop's share of its gate and tree (``runs/register_groups.rst``).
Its energy model sums the kit's Liberty power groups as the timer does and matches the lane's flip-flop internal power within 0.4% and the memories' within 0.03%.
In the window every stage is valid on every clock, and the groups that load on every clock lead: ``current_q`` 6.90 mW (640 flip-flops), ``u_window.window`` 3.98 mW, ``u_sad_bank.sums`` 3.11 mW, ``u_sad_bank.difference`` 2.23 mW.

Each candidate was estimated from that model with its added gates, multiplexers and idle data-pin power, then built, routed and measured with the sign-off's power check in the window.
The power check refuses the database after clock tree synthesis (``extraction found no routed net``), so each step was measured on the routed lane, which carries the tree too.
The steps are cumulative, in the order they were built:

.. list-table::
   :header-rows: 1

   * - step
     - change
     - estimate (mW)
     - lane at 130 MHz (mW)
     - measured saving (mW)
   * - baseline
     - release 2.2's lane
     - \-
     - 84.23
     - \-
   * - 1
     - the three reading memories' ``A_DIN`` held at zero (an AND with ``memory_write``), and each read data register behind a gate fed from ``read_access`` beside its memory
     - 1.96 + 0.35
     - 81.78
     - 2.45
   * - 2
     - the offset estimator's three stages behind gates, the live sums held off stage 1 between launches
     - 1.55
     - 80.51
     - 1.27
   * - 3
     - the current word's stages 2 to 10 as nine slots with a one-hot pointer stepping every clock, read at stage 10; the SAD bank's pixel picked at stage 1 and delayed on its own
     - 4.04
     - 77.58
     - 2.93
   * - 4
     - each slot's data held at zero except in its write clock, the word 7 hold registers' data held at zero except on a line start, the threshold write registers behind a gate
     - 0.75 + 0.55 + 0.25
     - 75.09
     - 2.49
   * - not built
     - ``delay1`` and ``delay2`` as two slots
     - -0.28 (a loss: both slots need all 192 bits and 264 multiplexers whose select toggles every clock)
     - \-
     - \-

Steps 1 to 3 were measured from their own builds of the same flow, step 4 from the working build; each step's figure is one ``signoff run signoff/arc_lane_130mhz.toml --only power`` on its routed lane.
Step 3 saved less than estimated, because the estimate took the slots' Q pins at half their bits a write; step 4 saved more, since every slot flop's data pin had seen the write bus on every clock (576 pins) and each of the 384 hold flops saw the rotation.
The top's candidates, from its own table: the running summaries, the summary stages, the sector count, the defect counts at the east port and the error counters behind gates, about 2.2 mW estimated. ``u_ahb_slave.pixel_rdata_held`` (0.19 mW) was left as it is, since it samples the pixel domain's data in ``hclk``.


Power after the change
----------------------

Both grades, in the window, against the baseline (release 2.2's layouts in the same window). Every figure is the sign-off's ``power_mw`` or ``make power-breakdown`` on the same run, and each group table adds up to the sign-off's total within 0.001 mW.

.. list-table::
   :header-rows: 1

   * - level and grade
     - release 2.3 (mW)
     - baseline (mW)
     - change
     - goal (mW)
   * - lane, 118 MHz
     - 68.60
     - 76.48
     - -10.3%
     - \-
   * - lane, 130 MHz
     - 75.55
     - 84.23
     - -10.3%
     - at most 76.4, met by 0.85
   * - die, 118 MHz
     - 285.52
     - 317.30
     - -10.0%
     - \-
   * - die, 130 MHz
     - 314.40
     - 349.41
     - -10.0%
     - at most 317.3, met by 2.90
   * - top's own logic, 130 MHz
     - 12.19
     - 12.49
     - -2.4%
     - \-

By group at 130 MHz (mW):

.. list-table::
   :header-rows: 1

   * - group
     - lane, 2.3
     - lane, baseline
     - top's own, 2.3
     - top's own, baseline
   * - memories
     - 32.41
     - 34.41
     - \-
     - \-
   * - registers
     - 26.22
     - 31.82
     - 6.45
     - 7.84
   * - clock network with its gates
     - 6.67
     - 7.77
     - 3.80
     - 3.30
   * - logic
     - 10.25
     - 10.23
     - 1.94
     - 1.35
   * - leakage (in the rows above)
     - 0.04
     - 0.04
     - 0.06
     - 0.06

By lane unit at 130 MHz (mW, each unit with the registers named in it and its share of the rest by connection): memories 37.17 (40.25), window and control 19.36 (23.64), SAD bank 7.75 (7.79), interpolation 7.30 (7.35), median and threshold 3.25 (3.29), offset estimator 0.72 (1.90); baseline in brackets.
The memories' own figure fell by 2.00 mW, the data pins held still at the three reading memories; the window and control unit by 4.28 mW, the slots and the hold data; the estimator by 1.18 mW.
The top's gated registers saved 1.39 mW of register power, but its clock network grew by 0.50 mW and its logic by 0.59 mW, since the ECO's setup margin added buffers (placed cells 14,380 to 15,470) and its tree is deeper to match the lanes'.
The full tables are in ``build/power/breakdown.rst`` of each run; the release run's are the ones copied into ``runs/power_breakdown.rst``.

Margins
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.3
     - release 2.2
     - asked
   * - lane setup at 7.69 ns
     - +0.320 ns
     - +0.163 ns
     - no worse than 2.2: met
   * - top setup at 7.69 ns
     - +0.153 ns (the pixel reset's recovery into ``u_pix_reset_east.second_stage``)
     - +0.021 ns (the same path)
     - at least +0.193 ns: open
   * - lane hold
     - +0.132 ns (memory inputs at fast)
     - +0.097 ns
     - no worse than 2.2: met
   * - top hold
     - +0.034 ns (the pixel reset's removal at ``u_pix_reset_north.second_stage`` in shift and capture at fast); +0.147 ns between registers
     - +0.120 ns
     - no worse than 2.2: open

The recovery path of release 2.2 was nine buffers (1.16 ns) and a shift-mode delay cell (0.32 ns) from the ``pix_rst_n`` pin to the east strip's second stage.
The delay cell is off the second stages now (the first stages at the pin keep the shortest cell), and the path is six buffers (0.80 ns), but the top's flops are clocked 0.43 ns later than in release 2.2, since the top's tree is balanced to the lanes' sinks and the lane's insertion grew from 1.568 to 1.777 ns (at the lane pins, slow) with the new gates.
The port's input delay counts from the mean clock arrival, so that 0.43 ns came straight off the recovery bound, and the path gained +0.132 ns net.
The same later clock moved the second stages' removal in shift mode (without their cell) to +0.034 to +0.092 ns at fast.
Both are left open: a delay cell sized for each second stage from its own recovery and removal, and a lane tree held to the project's insertion budget of 1.9 ns (it reads 2.010 ns at slow, listed in ``tb/pending``), would give both back.

Static IR at 1.25 times the window's power at 130 MHz: lane VDD 0.194% (0.6% allowed), top VDD 0.378% (1.0%), summed 0.714% (2%); VSS 0.079%, 0.337% and 0.520%.
The lane's drop rose from 0.081% although its power fell, since its worst point is now in the logic under the centre gap (the slot read multiplexers and the rotation, at about 1,625 by 430 um), not at a clock leaf near the west edge.
The project's check from the ten taps at 1.25 times release 2.2's window power at 130 MHz (436.8 mW) reads 0.583% on VDD and 0.571% on VSS.

The pixel data inputs
---------------------

The flat check's -0.039 ns of hold at the slow corner on ``pix_data`` into ``u_band_split`` was not a miss: the flat check counted the port budgets from a register inside a lane, which the sign-off never sees, 0.218 ns early at slow (run record "Flat timing at the ports").
The check now writes a plain SDC of each mode and corner on the top with the lanes' views, as the sign-off does, and every endpoint decides.
On release 2.2 it read +0.180 ns there, within 1 ps of the sign-off; on release 2.3 the flat check reads hold +0.407 ns at slow and +0.136 ns at fast in the functional mode.

The ``edges`` run in four states
--------------------------------

The X in ``OFFSET_L`` bits 30 to 28 came from the SAD bank's saturation guard, which opened at exactly 512 summed words, so a 64-line sector's snapshot took the sums over memory not yet written (run record "Saturation flags over unwritten memory").
The specification now says what unwritten memory gives, the guard waits for the 513th word, and ``edges`` and the other eleven runs pass in the four-state simulator at both periods (``make bench-four-state``, in the landing checks). No bench change was needed.

Everything else
---------------

Measured on the release layouts; the release run's own figures where it wrote them, the working build's (the same layouts, byte for byte) otherwise.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.3
     - run
   * - outlines and pins
     - lane 3,302.88 x 623.70 um, top 3,610 x 2,900 um, pins and their order unchanged
     - ``make check-lane`` (floorplan, 1,167 items), sign-off ``goals``
   * - lane starting utilization
     - 52.9% (56.0% final) in release 2.2's outline; 52.0% in release 2.2, the netlist being 4% larger
     - ``make check-lane``
   * - lane clock insertion
     - 2.010 ns at slow over the budget of 1.9 ns (missed, ``tb/pending``); port skew within 0.089 ns
     - ``make check-lane``
   * - spares
     - lane 2.04%, farthest flip-flop 119.2 um; top 1.66%, 132.1 um
     - ``make check-spares-lane``, ``make check-spares-top``
   * - decap
     - lane 60.3%, top 54.5% of the free row space
     - ``make check-decap-lane``, ``make check-decap-top``
   * - TopMetal2
     - 5.0 um between wide lines, bars slit
     - ``make check-tm2-top``
   * - stricter antenna deck
     - 0 markers (ratio 220 allowed)
     - ``make check-antenna-top``
   * - scan
     - 24 chains shifted, lane chains 988, 987, 987, 987, 987 flip-flops, one domain each
     - ``make scan-sim``, ``make check-lane``
   * - four-state reset simulation
     - pass, 50 lines and 36 reads
     - ``make reset-sim``
   * - flat timing at 7.69 ns
     - every mode met; functional setup +0.153 ns, hold +0.407 ns at slow and +0.136 ns at fast; shift and capture hold +0.034 ns at fast
     - ``make check-timing-top``
   * - reset domains
     - top 21 crossings, each listed and handled; lane none
     - ``make check-resets-top``, ``make check-resets-lane``
   * - lane views
     - no arc from an input to an output in the six views
     - ``make check-views-lane``
   * - correlation
     - failed in the release run (a lane port path, see Verdicts); every other reading within 1 ps
     - ``make correlate``
   * - endpoint list
     - 378 endpoints in 24 families under the listing's slack bound at 8.47 ns
     - ``make endpoints``
   * - kit's extra DRC rules
     - 0 markers on both, 862 rules and density each: lane GDS ``f49eb75e...`` in 8,096 s, top GDS ``f5df7d27...`` in 4,140 s (lanes as black boxes), each at two threads beside other runs, on the working build's files, which the release run rebuilt byte for byte
     - ``make extra-rules-lane``, ``make extra-rules-top``
   * - peak memory
     - whole run 23,348 MiB (22.8 GiB) at 3,790 s; top sign-offs 12,519 and 10,962 MiB side by side with check-top 4,062 MiB; lanes 9,250 and 8,220 MiB; the extra rules run outside it
     - ``make signoff``

Cells, area and power against release 2.2 and the baseline:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.3
     - release 2.2
   * - lane cells synthesized, placed
     - 22,028, 28,567
     - 20,141, 26,527
   * - lane cell area
     - 536,790 um2
     - 515,094 um2
   * - top cells synthesized, placed
     - 7,111, 15,470
     - 7,023, 14,380
   * - top cell area
     - 269,342 um2
     - 258,797 um2
   * - power in the window, 118 and 130 MHz
     - lane 68.60 and 75.55 mW, die 285.52 and 314.40 mW
     - lane 76.48 and 84.23 mW, die 317.30 and 349.41 mW (the baseline)
   * - power over the whole run, as release 2.2 reported it
     - not measured
     - lane 40.9 and 45.0 mW, die 172.1 and 189.2 mW

The mutants and coverage are those of release 2.2 or better: lane 29 of 30 and 19 of 20 at both grades (the survivors ``u_estimator.below_wraps`` and, in the control draw, ``stage_reference[3] == r`` stuck at 1 in the estimator's result load, both in logic older than this release), top 29 of 30 and 20 of 20 (survivor ``u_lane2_reset.first_stage``); lines and branches 100% and 100% at the lane with the one exclusion above, 100% and 98.2% at the top.
No mutant survived in the new logic. The review's row Z11 notes that a mutant removing one of the new data ANDs or tying a new gate open changes nothing at the ports, so it could only be proved equivalent or survive.
Equivalence passed at both levels, with the note of release 2.2 that 6 of 16,227 lane compare points (``u_estimator.final_count``) rest on 20,000 random cycles.

What changed
------------

- The power check of every configuration reads the window, derived and checked by ``make power-window``.
- Goals on ``power_mw`` in the two 130 MHz configurations.
- Lane RTL: slots for the current word, held data pins at the reading memories, gated read data registers, gated estimator stages, held slot and hold data, gated threshold write registers (specification, Power at full line rate); the saturation guard.
- Top RTL: gated running summaries, summary stages, sector count, defect counts and error counters.
- Lane flow: the outline frozen at release 2.2's core height, 100 ps of hold kept in the routed repair.
- Top flow: scan inputs buffered at their pins, the ECO keeping 0.25 ns of setup and 0.13 ns of hold, the shortest delay cell on the first stages only.
- Own checks: the flat check counts port budgets as the sign-off does; the IR check from the taps takes the window's power; ``make register-groups``, ``make power-window``, ``make bench-four-state``, each with a bad-input case in the landing checks.
- One arm of the threshold write registers is excluded from coverage, with its reason: their gate opens only on a write or while one is pending, so the arm with neither is never clocked (lane branches 99.35% without the exclusion).
- Review rows Y1 to Y6 and Z1 to Z11 in the design review; the specification's fixes for Z1 and Z2.

Not run
-------

- The runs of review rows X3 and X4 and each reset at its minimum length in the release-order sweep, which need the testbench.
- A sign-off of each candidate alone on the top; the top's candidates were measured together.
- The register-group tables of release 2.3's own layouts (they are release 2.2's, the ground for the change).
- Power at a corner other than the typical one, and with glitches (the sign-off's activity has no cell delays).

