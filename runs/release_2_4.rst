Release 2.4
===========

Release 2.4 restores what release 2.3 lost: the lane's clock insertion within its budget and the top's reset margins at 7.69 ns, with the power goals of release 2.3 kept.
It also adds the reset tests that waited for the testbench (review rows X3 and X4, and each reset at its minimum length), a timing correlation that compares like paths, a check of the lane port budgets at the top, and a check that no logic stands between the lanes.
Ports, pins, pin order, outlines, memories, channels, taps, port delays, the three modes, full scan, the power window, throughput and the latency of exactly 14 pixel clocks are as in release 2.3, and both grades sign off on one layout at each level.

Verdicts
--------

The release run was ``make signoff RELEASE=1 THREADS=8`` on a fresh clone of commit 265ee58 with an empty build folder, from its start to its end with no change of checkout. 265ee58 is release 2.4.
It printed:

.. code-block:: text

   PASS  build (677 s, peak 4449 MiB)
   PASS  signoff_arc_lane (966 s, peak 8641 MiB)
   PASS  signoff_arc_lane_130mhz (908 s, peak 10323 MiB)
   PASS  signoff_mekong_arc (2272 s, peak 12599 MiB)
   PASS  signoff_mekong_arc_130mhz (2083 s, peak 11614 MiB)
   PASS  check-lane (12 s, peak 190 MiB)
   PASS  check-top (1342 s, peak 4100 MiB)
   PASS  check-resets-lane (3 s, peak 271 MiB)
   PASS  check-resets-top (3 s, peak 126 MiB)
   PASS  scan-sim (5 s, peak 858 MiB)
   PASS  reset-sim (1 s, peak 3 MiB)
   PASS  reset-x3 (7 s, peak 466 MiB)
   PASS  reset-x4 (12 s, peak 2900 MiB)
   PASS  reset-minimum (24 s, peak 477 MiB)
   PASS  correlate (17 s, peak 1174 MiB)
   FAIL  check-ports-top (14 s, peak 572 MiB, log: build/signoff_logs/check-ports-top.log)
         check_lane_ports: u_lane0/in_ref_ok[1] setup at 118mhz slow: -0.096 ns against its budget
         check_lane_ports: u_lane0/in_ref_ok[2] setup at 118mhz slow: -0.535 ns against its budget
         (18 more lines of the same form)
         check_lane_ports: FAIL, pin checks outside their budgets: 1303, other problems: 0, in 4 readings
   PASS  power_breakdown (11 s, peak 527 MiB)
   PASS  endpoints (3 s, peak 608 MiB)
   signoff: 17 passed, 1 failed, 3961 s, peak 23325 MiB

Each configuration ended on SIGNOFF PASS under the release bars (``arc_lane`` 31 checks, ``arc_lane_130mhz`` 30, ``mekong_arc`` 32, ``mekong_arc_130mhz`` 31), with the ``goals`` check holding the two 130 MHz power goals, the ``record`` check passing against ``runs/signoff.csv`` and the planted faults failing as they must. Excerpts are in ``runs/``.
The build from the empty folder gave every final DEF, netlist and GDS of the working build byte for byte (lane GDS ``5c38a3b7...``, top GDS ``8b5aca0e...``), and ``make handoff`` wrote its manifest.

One of the project's own steps failed, and stays open in ``tb/pending``: ``check-ports-top``, the new lane port check (below), with 1,303 of 7,664 pin readings outside the lanes' budgets, all on the top's side. Every other step passed, the lane's clock check and the correlation among them.

Lane clock tree
---------------

Release 2.3's power recovery put clock gates in front of most of the lane's registers: 51 gates drive 4,627 of its 5,042 registers.
The tree builder treats a gate as one sink and balances every branch to the deepest gated subtree, so a gate with 549 sinks sat four to five levels above them, and the rest of the tree was padded to match.
The latest register came to 2.010 ns at slow, and the views' ``max_clock_tree_path``, which the top balances its own tree to, to 1.777 ns.

The cure is at the gate: before the tree is built, a gate with more than 64 sinks is split into copies, one for each patch of its sinks, placed at the patch's centre (``flow/lane/cts.tcl``).
64 is eight leaf clusters of eight, the cell's fanout limit, so a copy drives its leaf buffers directly and takes the place of the level above them.
Each copy has the original's clock, enable and test enable, so ``scan_en`` opens every copy in shift and capture follows the functional enable as before.
The copies add no flip-flop, and the scan chains do not change.
41 copies were made.
The tree builder's outcome moves with small changes of its input, so the limit was read at the tree stage on two netlists (synthesis at the old and the new effort): with no copies the latest register came to 1.890 and 1.750 ns at that stage, at 64 sinks to 1.608 and 1.531 ns, while 32, 48, 96 and 128 were each better on one netlist and worse on the other.

.. list-table::
   :header-rows: 1

   * - figure (routed lane)
     - release 2.2
     - release 2.3
     - release 2.4
   * - latest register, slow / fast (ns)
     - 1.792 / -
     - 2.010 / 0.854
     - 1.606 / 0.711
   * - mean register arrival, slow / fast (ns)
     - 1.699 / -
     - 1.824 / 0.768
     - 1.447 / 0.651
   * - views' ``max_clock_tree_path``, slow / typical / fast (ns)
     - 1.568 / - / -
     - 1.777 / 1.133 / 0.769
     - 1.421 / 0.924 / 0.641
   * - clock buffers and inverters
     - 923
     - 929
     - 1,021
   * - clock gates
     - 34
     - 51
     - 92 (41 copies)
   * - port registers' spread about the mean, slow (ns)
     - -
     - 0.089
     - 0.070
   * - clock network power at 130 MHz in the window (mW)
     - -
     - 6.67
     - 7.20

``make check-lane`` passes (1,167 floorplan items, spares, decap, utilization, the clock with its 1.9 ns budget, and the six views).

Power cost
----------

The copies move buffers from behind gates onto the part of the tree that toggles every clock, and each copy's clock pin toggles every clock.
The register-group model, read on release 2.3's and 2.4's own power checks at 130 MHz (``scripts/register_groups.py``), puts the cost where it falls:

.. list-table::
   :header-rows: 1

   * - lane unit
     - gate and tree, release 2.3 (mW)
     - gate and tree, release 2.4 (mW)
     - change (mW)
   * - Window and control
     - 3.319
     - 3.704
     - +0.386
   * - Interpolation
     - 0.764
     - 0.873
     - +0.109
   * - SAD bank
     - 1.058
     - 1.147
     - +0.089
   * - Median and threshold
     - 0.506
     - 0.513
     - +0.008
   * - Memories
     - 0.635
     - 0.628
     - -0.007
   * - Offset estimator
     - 0.294
     - 0.245
     - -0.049
   * - lane
     - 6.576
     - 7.110
     - +0.534

The gates' own share rose from 0.179 to 0.356 mW and the tree's from 6.397 to 6.754 mW.
The lane draws 76.19 mW at 130 MHz in the window (75.55 mW in release 2.3, goal 76.4 mW), and the top's own cells 1.0 mW less than in release 2.3, since its tree no longer waits for the lanes' deeper one.
The model was read after the tree was built, not before: the copies were judged by the lane's power check on the routed lane, which gave the figure above before the top was touched.
Splitting only the gates that are open most of the window (the stage gates, not the snapshot, hold and halo gates) was not tried (design review, row AB7).

Area recovery
-------------

The lane's starting utilization in release 2.2's outline was 52.942% (release 2.2 51.955%).
Synthesis at high effort takes the lane to 52.877% (474,085 um2 of cells at the scan swap, 1,335 um2 less) and the top from 7,115 to 7,007 cells, at the same placed setup slack (+0.179 ns at 7.69 ns against +0.173 ns).
The area goal, the maximum effort and three period-for-area trade-offs gave no smaller netlist at the clock (the trade-offs gave 1.3 to 1.4% more area).
52% would need about 18,700 um2 less.
What the lane gained in release 2.3 is the power recovery itself: 66 more flip-flops (about 4,200 um2 with scan) and 566 more AND gates that hold data at zero (5,100 um2), with the muxing of the nine slots, about 20,000 um2 in all; the flip-flops are kept one for one with the RTL, and the power goals need the rest, so the utilization stays at 52.9%, inside the project's tolerance of 2 points.

Top reset margins
-----------------

The pixel reset's bound from the pin is one pixel period, and the pin's input delay of 3.4 ns counts from the clock arrival at the register that the port delays count from, so the route from the pin to a synchronizer stage has about 1.1 ns at 7.69 ns and slow, and every 0.1 ns that the top's tree comes later comes off it (design review, row AB2).
Three changes answer it at their cause:

- The lane's tree above, which lets the top's flops be clocked about 0.45 ns earlier.
- The root of the top's ``pix_clk`` tree is an inv_16. After the placement changed, the builder took an inv_4 there, the trunk from the west pin into the die's middle slowed, and every top flop came 0.6 ns later (2.79 against 2.12 ns at slow), which failed the reset's recovery by 0.26 ns.
- ``u_pix_reset_east.second_stage`` stands at the pin with the first stages. Left to the placer, it went 2.5 mm into the channel between lanes 0 and 1 (1.11 ns of route, +0.113 ns of recovery), and the channels hold no logic (below).

Each synchronizer flop then gets its own delay cells before its clear pin in the ECO (``flow/top/eco.tcl``), budgeted at both corners on its own path against the new lane view: sd1 adds about 0.08 ns at fast and 0.19 ns at slow, sd2 0.12 and 0.26 ns.
The budget was set from the sign-off's slack reading with the east stage 700 um along the pin's channel and a sd1 on every first stage, and the readings on the final layout follow:

.. list-table::
   :header-rows: 1

   * - flop
     - cells added
     - recovery at 7.69 ns and slow, before (ns)
     - removal in shift at fast, before (ns)
     - recovery, final (ns)
     - removal, final (ns)
   * - ``u_pix_reset_west.first_stage``
     - sd1
     - +0.302
     - +0.179
     - +0.676
     - +0.310
   * - ``u_pix_reset_north.first_stage``
     - sd1
     - +0.303
     - +0.179
     - +0.676
     - +0.311
   * - ``u_pix_reset_east.first_stage``
     - sd1
     - +0.305
     - +0.178
     - +0.676
     - +0.310
   * - ``u_lane0_reset.first_stage``
     - sd1
     - +0.304
     - +0.179
     - +0.830
     - +0.255
   * - ``u_lane1_reset.first_stage``
     - sd1
     - +0.395
     - +0.160
     - +0.836
     - +0.254
   * - ``u_lane2_reset.first_stage``
     - sd1 + sd1
     - +0.514
     - +0.111
     - +0.624
     - +0.330
   * - ``u_lane3_reset.first_stage``
     - sd1 + sd1
     - +0.513
     - +0.113
     - +0.615
     - +0.332
   * - ``u_pix_reset_west.second_stage``
     - sd1
     - +0.532
     - +0.095
     - +0.677
     - +0.310
   * - ``u_pix_reset_north.second_stage``
     - sd1
     - +0.607
     - +0.097
     - +0.831
     - +0.256
   * - ``u_pix_reset_east.second_stage``
     - sd1
     - +0.485
     - +0.124
     - +0.827
     - +0.255
   * - ``u_lane0_reset.second_stage``
     - none
     - +0.347
     - +0.205
     - +0.303
     - +0.424
   * - ``u_lane1_reset.second_stage``
     - sd1
     - +0.601
     - +0.103
     - +0.742
     - +0.278
   * - ``u_lane2_reset.second_stage``
     - sd2
     - +0.639
     - +0.069
     - +0.409
     - +0.409
   * - ``u_lane3_reset.second_stage``
     - none
     - +0.373
     - +0.187
     - +0.268
     - +0.395

"Before" is the reading that the cells were budgeted on, with the first stages' single sd1 of release 2.3 already in. The worst final figures are the recovery of ``u_lane3_reset.second_stage`` (+0.268 ns, the top's worst setup at 7.69 ns) and the removal of ``u_lane1_reset.first_stage`` (+0.254 ns); the top's worst hold in every mode is now between registers (+0.160 ns, ``u_pix_regs.west_word`` in shift at fast).

The table was sized on a layout whose top tree came 0.13 ns later than the final one, so the final removal margins are wider than budgeted.
Lanes 2 and 3 carry one more cell on their first stages than the others, about 0.19 ns at slow, so the strips and lanes leave reset within one edge of each other; the specification now says so (design review, row AB11).

Channels
--------

The floorplan allows only the halo wires, repeaters, clock buffers, antenna diodes, fill, decap and the power bridges between the lanes.
Release 2.3's top had 181 other cells there (the east stage, 32 flops of ``u_pix_regs.east_word``, address and clear flops, a clock gate and two spare groups among them), because global placement treats the channel blockages as density only and the later legalizations see them soft.
Each top stage that legalizes now moves other cells out (``flow/top/channels.tcl``), and ``make check-channels-top`` reads the final DEF: 23,249 cells between the lanes, each a repeater, clock buffer, diode, fill or decap.

Correlation and the lane port check
-----------------------------------

``make correlate`` now compares, for each lane, the worst setup and hold paths between the lane's own registers (memories count as registers) as the lane's sign-off, the flow's final reading and the flat reading of each of ``u_lane0`` to ``u_lane3`` give them, within 20 ps, and the top's paths as before.
On the release 2.4 layouts every reading is within 20 ps of the sign-off at both grades; the lanes' register paths (a memory read into ``read_data`` for setup at slow) agree within 1 ps in each of the four lanes.

``make check-ports-top`` reads the die flat in the functional mode at both grades and corners and holds each lane pin's arrival or required time from the top's real drivers and loads inside the lane's port budgets, from the mean clock arrival at that lane's registers as the sign-off counts it (run record "Lane port check conventions").
Tied and constant pins are listed as exclusions with their reason.
It fails on the release 2.4 layouts, and stays listed in ``tb/pending``: 1,303 of 7,664 pin readings are outside the budgets in the release run, all on the top's side.
The top's flops that capture the lanes' ``out_*`` and ``stat_*`` are clocked later than the lanes' registers, so those pins miss their hold budget of 0 ns (``out_*`` -0.493 ns at slow and -0.265 ns at fast, ``stat_*`` -0.593 and -0.304 ns), and ``cfg_wdata`` reaches ``u_lane3`` 1.18 ns after its budget at slow over weak buffers from ``u_pix_regs``.
The die's flat timing meets every endpoint in every mode, so these are misses of the budgets, not of the die; closing them needs either the top's capture clocks moved or the budgets derived again with the lane's side of each path.

Reset tests
-----------

All three are written from the specification by engineers who did not write the RTL, and each is seen to fail on a planted fault (testbench note).

.. list-table::
   :header-rows: 1

   * - run
     - what it drives and checks
     - planted faults that fail it
     - time
   * - ``make reset-x3``
     - each of ``SUM_LEVEL``, ``SUM_HEAD`` and ``SUM_POP`` read with a 40 ns ``pix_rst_n`` pulse stepped by 0.25 ns from two ``hclk`` periods before the edge that ends its address phase to 2 ns past its data phase, at both grades, with 12 summaries in the FIFO; 387 steps a grade, each of the three replies seen at its own offsets
     - ``fifo_alive`` taking the reset one edge late
     - 7 s
   * - ``make reset-x4``
     - a seeded state shifted through all 24 chains of the final netlists, with the held request high and the slave idle and FIFO pointers 27 apart; with both resets held 40 ns after ``test_mode`` falls every flop is at its reset value but the three that take none, and the bus accesses and a played case match the model; without them ``SUM_LEVEL`` holds 27 and a pixel-domain read hangs
     - a cut reset pin on the held request; a state without the hang
     - 11 s
   * - ``make reset-minimum``
     - every pulse exactly 40 ns: both resets from power-up with every flop random, then 488 cases a run of each reset alone and both at eight release orders, in every cycle of a threshold read and write, a summary push and a ``SUM_POP``, from states reached by random traffic; 16 seeded runs, 7,808 cases, every outcome as the specification gives it
     - a FIFO read pointer kept through reset; synchronizers one stage short
     - 22 s
   * - ``make scan-sim SCAN_SIM_STAGE=final``
     - the scan shift of release 2.3, now on the final netlists in ``make signoff``, with the gate copies, the tree and the repair buffers in
     - (its case of release 2.1)
     - 3 s

None failed on the design.
The reviewers found what they cannot see: a read side cleared one edge late with ``fifo_alive`` on time passes X3 and the minimum-length runs, the minimum-length runs start their pixel-reset cases from a drained pipeline, and X4 runs one seed (design review, rows AB6, AB9 and AB10).
Where the specification was silent the testers proposed its text, which is now in it: what the states left by scan do without the resets, what "pops nothing" shows, the bus port while ``hresetn`` is low, the result data after a pixel reset and a reset after a reply.
All three run in ``make test`` (X4 on the placed netlists there) and in ``make signoff``.

Margins, power and IR
---------------------

.. list-table::
   :header-rows: 1

   * - configuration
     - setup (ns, slow)
     - hold (ns, fast)
     - power in the window (mW)
     - release 2.3
   * - ``arc_lane`` (8.47 ns)
     - +1.031
     - +0.103
     - 69.18
     - +1.076, +0.132, 68.60
   * - ``arc_lane_130mhz`` (7.69 ns)
     - +0.275 (asked at least +0.163)
     - +0.103 (asked at least +0.100)
     - 76.19 (goal at most 76.4)
     - +0.320, +0.132, 75.55
   * - ``mekong_arc`` (8.47 ns)
     - +1.048
     - +0.160
     - 287.22
     - +0.790, +0.034, 285.52
   * - ``mekong_arc_130mhz`` (7.69 ns)
     - +0.268 (asked at least +0.193)
     - +0.160 (asked at least +0.120)
     - 316.27 (goal at most 317.3)
     - +0.153, +0.034, 314.40

These are the whole ``--record`` runs of the four configurations on the working build (the lanes in ``make signoff RECORD=1``, which was stopped after them when the top changed, the tops by ``signoff run --record`` on their final layout), which wrote ``runs/signoff.csv``.
Capture mode: lane setup +19.357 ns and hold +0.103 ns, top +15.875 and +0.160 ns.
The flat check (``make check-timing-top``) reads, at 7.69 ns: functional setup +0.267 ns at slow and hold +0.245 ns at slow and +0.138 ns at fast; shift and capture setup +15.874 ns and hold +0.138 ns at fast, every endpoint met.
The lane's hold of +0.103 ns is a halo input against its port budget (``halo_s_in[38]`` into ``u_window.halo_s_q[38]`` at fast), 3 ps over the asked +0.100 ns, which the routed repair's 100 ps margin holds; between the lane's own registers the worst hold is +0.138 ns (``make correlate``).

Power at 130 MHz in the window: the lane's clock network draws 7.20 mW (6.67 mW in release 2.3), its flip-flops 26.31, memories 32.41 and logic 10.28 mW; the top's own cells 1.0 mW less than in release 2.3 (its clock 3.57 mW against 3.80).
Static IR at the window's power: lane VDD 0.076% and VSS 0.072%, top VDD 0.467% and VSS 0.338% at 130 MHz (release 2.3 0.194, 0.079, 0.378 and 0.337%); summed and scaled by 1.25, VDD 0.679% and VSS 0.513% against 2%. The lane's worst point moved from under the centre gap to a leaf clock buffer (0.914 mV); the top's is a clock buffer near the west pin (5.61 mV). From the ten taps at 1.25 times release 2.2's window power (``make check-ir-top``): VDD 0.582%, VSS 0.570%.

Everything else
---------------

.. list-table::
   :header-rows: 1

   * - item
     - release 2.4
     - release 2.3
   * - outlines and pins
     - unchanged (lane 3,302.88 x 623.70 um, top 3,610 x 2,900 um)
     - same
   * - cells synthesized, lane / top
     - 21,803 / 7,003
     - 22,028 / 7,111
   * - cells placed, lane / top (without decap and fill)
     - 28,714 / 15,564
     - 28,567 / 15,470
   * - cell area, lane / top (um2)
     - 539,095 / 272,517
     - 536,790 / 269,342
   * - spares, lane / top
     - 2.03%, farthest flip-flop 117.5 um / 1.60%, 131.7 um
     - 2.04%, 119.2 um / 1.66%, 132.1 um
   * - decap in the free row space, lane / top
     - 60.4% / 54.7%
     - 60.3% / 54.5%
   * - TopMetal2, closest wide pair
     - 5.0 um, with the bars' slits
     - 5.0 um
   * - stricter antenna deck on the top
     - 0 markers within a ratio of 220
     - 0 markers
   * - scan
     - 24 chains shift on the placed and on the final netlists, lane chains 988, 987, 987, 987, 987
     - 24 chains, placed netlists
   * - four-state reset simulation, four-state bench
     - pass; the twelve runs pass in four states at both periods (``make test``)
     - pass
   * - reset-domain check, lane views
     - top 21 crossings listed and handled, lane none; no arc from an input to an output in six views
     - same
   * - endpoints near the period (``make endpoints``)
     - 392 endpoints in 17 families
     - 378 in 24
   * - power window (``make power-window``)
     - unchanged, in CI
     - same
   * - the kit's extra DRC rules
     - run to the end on the working build's GDS files, which the release run rebuilt byte for byte: lane 862 rules, 0 markers (4,278 s); top 862 rules, 4 markers of M2.d at the lanes' edge, where the top's run takes the lanes as black boxes, and 0 on the flattened clips with the lanes' shapes in (2,664 s, ``make extra-rules-clips``)
     - 0 markers on both


Not run
-------

- The register-group model was read after the tree was built, not before each change; splitting only the gates that are open most of the window was not tried.
- No run places a pixel reset release in the window where lanes and strips resolve on neighbouring edges.
- The lane port check's slews and loads at the lane pins (design review, row AB4), the X3 blind spots (row AB6), more seeds and phases for X4 (row AB9) and the minimum-length runs' drained start (row AB10) are open.
- No gate-level simulation with delays of the new reset tests; X4 runs on zero-delay netlists.
