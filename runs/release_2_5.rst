Release 2.5
===========

Release 2.5 mends three faults: a history clear close behind a mark or a line start, which the lane undid; saturation bits that changed before the offsets they belong to; and a ``CONTROL`` write of bits 0 and 1 that ``hresetn`` cut into one effect of two.
It adds the top's floorplan check to CI, tests for the three faults with planted faults, and the documents' edges and rules for verification.
Ports, pins, pin order, outlines, memories, channels, taps, port delays, the three modes, full scan, the power window, throughput and the latency of exactly 14 pixel clocks are as in release 2.4, and both grades sign off on one layout at each level.

Release run
-----------

The release run was ``make signoff RELEASE=1 THREADS=8`` on a fresh clone of commit 8efa933 with an empty build folder, from its start to its end with no change of checkout. 8efa933 is release 2.5.
It printed:

.. code-block:: text

   PASS  build (1033 s, peak 4316 MiB)
   PASS  signoff_arc_lane (1391 s, peak 9274 MiB)
   PASS  signoff_arc_lane_130mhz (1392 s, peak 9378 MiB)
   PASS  signoff_mekong_arc (2641 s, peak 11535 MiB)
   PASS  signoff_mekong_arc_130mhz (2553 s, peak 11220 MiB)
   PASS  check-lane (24 s, peak 206 MiB)
   PASS  check-top (1873 s, peak 4144 MiB)
   PASS  check-resets-lane (3 s, peak 237 MiB)
   PASS  check-resets-top (3 s, peak 129 MiB)
   PASS  scan-sim (4 s, peak 872 MiB)
   PASS  reset-sim (2 s, peak 16 MiB)
   PASS  reset-x3 (7 s, peak 530 MiB)
   PASS  reset-x4 (12 s, peak 3515 MiB)
   PASS  reset-minimum (23 s, peak 593 MiB)
   PASS  correlate (17 s, peak 1210 MiB)
   FAIL  check-ports-top (11 s, peak 566 MiB, log: build/signoff_logs/check-ports-top.log)
         check_lane_ports: FAIL, pin checks outside their budgets: 571, other problems: 0, in 4 readings
   PASS  power_breakdown (9 s, peak 524 MiB)
   PASS  endpoints (3 s, peak 586 MiB)
   signoff: 17 passed, 1 failed, 5107 s, peak 21241 MiB

Each configuration ended on SIGNOFF PASS under the release bars (``arc_lane`` 31 checks, ``arc_lane_130mhz`` 30, ``mekong_arc`` 32, ``mekong_arc_130mhz`` 31), with the ``goals`` check holding the two 130 MHz power goals, the ``record`` check passing against ``runs/signoff.csv`` and the planted faults failing as they must.
The build from the empty folder gave every final DEF, netlist and GDS of the working build byte for byte (lane GDS ``babaa824...``, top GDS ``6a8a57b5...``, SHA-256), and ``make handoff`` wrote its manifest.
One of the project's own steps failed, and stays open in ``tb/pending``: ``check-ports-top``, with the same 571 readings as on the working build.

Working build
-------------

``make signoff THREADS=8 RECORD=1`` on the working build at commit 8300172 (the layout's last change) wrote ``runs/signoff.csv`` and printed:

.. code-block:: text

   PASS  build (511 s, peak 4628 MiB)
   PASS  signoff_arc_lane (1574 s, peak 9909 MiB)
   PASS  signoff_arc_lane_130mhz (1621 s, peak 9424 MiB)
   PASS  signoff_mekong_arc (2857 s, peak 11587 MiB)
   PASS  signoff_mekong_arc_130mhz (3215 s, peak 11609 MiB)
   PASS  check-lane (33 s, peak 194 MiB)
   PASS  check-top (2248 s, peak 4083 MiB)
   PASS  check-resets-lane (5 s, peak 270 MiB)
   PASS  check-resets-top (5 s, peak 194 MiB)
   PASS  scan-sim (7 s, peak 486 MiB)
   PASS  reset-sim (2 s, peak 17 MiB)
   PASS  reset-x3 (9 s, peak 515 MiB)
   PASS  reset-x4 (16 s, peak 3558 MiB)
   PASS  reset-minimum (30 s, peak 544 MiB)
   PASS  correlate (22 s, peak 1169 MiB)
   FAIL  check-ports-top (18 s, peak 558 MiB, log: build/signoff_logs/check-ports-top.log)
   FAIL  power_breakdown (5 s, peak 343 MiB, log: build/signoff_logs/power_breakdown.log)
   PASS  endpoints (4 s, peak 604 MiB)
   signoff: 16 passed, 2 failed, 5396 s, peak 22302 MiB

All four configurations ended on SIGNOFF PASS (``arc_lane`` 30 checks, ``arc_lane_130mhz`` 29, ``mekong_arc`` 31, ``mekong_arc_130mhz`` 30), with the two 130 MHz power goals held; the record check wrote its figures and compared none.
The power breakdown failed because its unit table did not name the lane's new registers (``clear_q``, ``kill``, ``saturated``). With the names added it passes on this run's reports, the four runs adding up to the sign-off's totals within 0.001 mW.
The lane port check fails and stays listed (below).

History clear close behind a mark
---------------------------------

The lane's ``in_clear`` acts between the word sampled with it and the word before, as the top drives it.
The lane applied it on the edge at which it sampled it, while the marks and line starts of up to eight earlier words reached the same flops later: a mark's restart at stage 8 rewrote the snapshot's validity from its own reference bits after the clear had set it dirty, and a line start at stage 6 ended the pending clear before the clear's own line.
So after two one-word mark lines, or a short mark line broken by the next mark, the next snapshot counted as valid (``OFFSET_0`` 0x04180000 and 0x070E6818 where 0 was due), and a line broken by a gap zeroed the offsets as it reached the window stage instead of at the next line start.
The estimator could also take a second start one or two clocks after a first.

The clear now travels down the stages with the word after it (``clear_q[1:8]``, ``rtl/arc_lane.sv``).
At stage 6 it zeroes the offsets at its own line start or the next one and blocks the take, and at stage 8 it marks dirty the sector that a mark ends, not the one it starts.
The estimator is killed one edge after the clear passes stage 6, which also stops the starts of marks still in stages 7 and 8, so a kill covers every start that a clear follows, and marks closer than eight words always bring such a clear.

Saturation bits
---------------

``arc_sad_bank`` loaded the saturation bits at the mark's restart and drove ``stat_saturated`` from them, while the offsets load at line 1, so ``OFFSET_L`` showed the new snapshot's bits with the previous snapshot's offsets for a line 0 and any gap behind it.
The sad bank's register is now the snapshot's bits, and the lane has a register of its own that loads each reference's bit when that reference's estimate is taken at line 1, so the bits change with the offsets and a cancelled estimate leaves them as they were.

A CONTROL write cut by hresetn
------------------------------

A write of bits 0 and 1 zeroes the counters at the second edge after the take and then waits in ``CLEAR_WAIT`` for a line boundary.
When ``hresetn`` cut the access there, the pixel side saw the request fall and returned to idle with the clear dropped, so the write took one effect of two.
Once it has zeroed the counters, such a write now waits for its clear, remembers that its request fell, and acknowledges no request that rises again meanwhile; the next access is taken after the clear (``rtl/arc_pix_regs.sv``).
A write of bit 0 alone is still abandoned with no effect, which the interface note allows.

Tests
-----

The tests were written from the specification by an engineer who did not write the RTL, and a reviewer with no part in the change read it and compared every change of the lanes' offset outputs with the model, edge by edge (design review, rows AC1 to AC4).
The testbench allows twelve runs, so each test joins an existing run:

.. list-table::
   :header-rows: 1

   * - run
     - what it adds
     - release 2.4's RTL
     - planted fault
   * - ``offsets``
     - seven clears close to a mark after armed epochs (two one-word marks and a gap of 40 or 300 clocks, mark lines of 1, 3 and 7 words broken by the next mark, lines of 1 and 5 words ended by a gap), read in a late line 1 or in the gap
     - ``OFFSET_0 reads 04180000, expected 00000000`` (all seven fail)
     - ``case-bench-clear``: the clear taken at the input stage
   * - ``edges``
     - four marks after sums that saturate, read between line 0 and a late line 1, one with an estimate that the next mark cancels
     - ``OFFSET_0 reads 10000000, expected 70000000``
     - ``case-bench-saturation``: the snapshot's bits shown from the mark
   * - ``resets``
     - six writes of 3 to ``CONTROL`` cut by ``hresetn`` in data-phase cycle 3, during 8-word lines and runs of 40 one-word lines; both effects or neither, and the next access gets its own reply
     - ``STATUS reads 00001202 with the counters zeroed, expected 00001000``
     - ``case-bench-control-cut``: the clear dropped again

The model keeps the offsets' read window open until the next line start after a clear, and opens a window of zero offsets from the line 0 of a mark that a clear precedes, so that these stretches are read; it also leaves out the summaries that a mark 1 to 3 clocks behind another abandons, and the bench wants ``SUM_DROPS`` to count them.
The mended design takes both effects at four of the six cuts at 8.47 ns and five at 7.69 ns, and neither at the rest, where ``hresetn`` came before the pixel side took the request.
All twelve runs pass at both grades in four states and in the sign-off's simulator.

Clock trees
-----------

The twelve new lane flip-flops moved both tree builders off the trees of release 2.4, as a one-gate change had before.
In the lane, with gate copies of up to 64 sinks, the builder put one level more over the copies (depth 9 to 11, latest register 1.78 ns at slow after the tree and 1.94 ns routed, over the project's 1.9 ns budget).
Read at the tree stage from the same placed lane, copies of up to 48, 64, 80, 96, 112 and 128 sinks gave 1.58, 1.78, 1.51, 1.52, 1.58 and 1.53 ns; a buf_16 or inv_16 root gave 1.66 and 1.68 ns, and wider rules or another skew bound changed nothing.
The same 96 on release 2.4's netlist gave 1.80 ns, so the figure is the builder's answer to this netlist, not a trend.
The lane takes 96 (22 copies and 982 tree cells against 41 and 1,015).

At the top, after the new lane views and netlist, the builder ran the pixel clock's trunk through inv_4s from the west pin 800 um east and back, five levels to the lanes' clock pins where three had served, so the pins came at 1.09 ns and the top's flops at 2.70 ns at slow, and the pixel reset's recovery into ``u_lane3_reset.second_stage`` read -0.009 ns at 7.69 ns after the routed top's repair.
Read at the tree stage from the same placed top, buf_16s as the tree's inner cells gave the pins at 0.48 ns and the flops at 1.83 ns (setup +0.993, hold +0.147 ns after the tree's repair); buf_8s 0.81 and 2.24 ns, inv_16s 0.48 and 2.04 ns with setup -0.247 ns, inv_8s 1.03 and 2.71 ns, a buf_16 root 0.77 and 2.40 ns.
The top takes buf_16s.

Checks and documents
--------------------

``make check-floorplan-top`` holds the placed top to its floorplan and scan targets in CI: every signal pin on its edge, span and layer (pixel buses and the lanes' scan inputs west beside their lane, results east, the controls in the middle channel, ``h*`` north), the four lanes FIXED in R0 from north to south with channels of at most 40 um, the keep-outs clear, chains 20 to 23 within 1,000 flops and one clock, and the routing layers Metal2 to TopMetal1.
It fails on a pin group moved to the wrong edge and on two lanes swapped (``case-floorplan-top``, ``case-floorplan-order``); the top's utilization has no setting to hold, so it is printed only.
The RESETS comment of the top's constraints now says that only ``pix_rst_n`` is released with no relation to either clock.
The interface note and the specification gain the edges and rules that verification needs, and the integration notes give the chain lengths and clock arrivals of this release.

Margins, power and IR
---------------------

.. list-table::
   :header-rows: 1

   * - configuration
     - setup (ns, slow)
     - hold (ns, fast)
     - power in the window (mW)
     - release 2.4
   * - ``arc_lane`` (8.47 ns)
     - +1.034
     - +0.118
     - 69.11
     - +1.031 / +0.103 / 69.18
   * - ``arc_lane_130mhz`` (7.69 ns)
     - +0.278
     - +0.118
     - 76.12 (goal 76.4)
     - +0.275 / +0.103 / 76.19
   * - ``mekong_arc`` (8.47 ns)
     - +1.239
     - +0.085
     - 286.71
     - +1.048 / +0.160 / 287.22
   * - ``mekong_arc_130mhz`` (7.69 ns)
     - +0.459
     - +0.085
     - 315.72 (goal 317.3)
     - +0.268 / +0.160 / 316.27

The top's worst setup at 7.69 ns is the pixel reset's recovery into ``u_lane0_reset.second_stage`` (+0.459 ns), and its worst hold the removal of ``pix_rst_n`` into ``u_pix_regs.east_word[19]`` at fast in shift and capture (+0.085 ns), where the synchronizers are bypassed; in the functional mode the worst hold at fast is +0.154 ns.
The east strip's flops are clocked up to 0.42 ns after the mean that the port delays count from (``u_summary.sector[2]`` at 2.519 ns against 2.102 ns at slow, from the sign-off's port skew), which narrows the removal of a reset input there. The path was not repaired, and no margin target was set for this release.
Flat timing across the hierarchy (``make check-top``): functional setup +0.278 ns at slow, hold +0.332 ns at slow and +0.136 ns at fast; shift and capture hold +0.086 ns at fast.
Static IR at 1.25 times the window power at 130 MHz: VDD (0.166% + 0.389%) x 1.25 = 0.694%, VSS (0.058% + 0.338%) x 1.25 = 0.495% (limit 2%); from the taps, top VDD 0.579% and VSS 0.570% (limit 1%).

Lane port check
---------------

``make check-ports-top`` still fails: 571 of 7,664 pin readings are outside the lanes' budgets, all on the top's side (1,303 in release 2.4).
The earlier top tree moved most ``out_*`` hold readings at slow inside their budget; 229 ``out_*`` pins still read -0.055 ns at fast, ``stat_*`` reads -0.273 ns at slow, ``cfg_wdata`` reaches ``u_lane3`` 0.736 ns late at slow, and the scan ports miss as before (``tb/pending``).

Not run
-------

- The kit's extra DRC rules ran on the working build's GDS files, which the release run rebuilt byte for byte, outside the sign-off (``make extra-rules-top``: 862 rules, 0 markers, 3,450 s, with the lanes as black boxes; release 2.4 had 4 markers of M2.d at the lanes' edge there). On the lane's GDS: 862 rules, 0 markers, 5,543 s (``make extra-rules-lane``).
- The edge-by-edge comparison of the lanes' offset outputs with the model ran in the review only, not in the bench.
- ``make register-groups`` was not run again.
