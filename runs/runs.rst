Runs
====

One row a run that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5% derate; "ideal" means before the clock tree.
Each run with a record has its own note in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - SHIFTS 9
     - lane
     - synthesis
     - -1.52 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 423,660
     - Search range from the first synthesis
   * - SHIFTS 7
     - lane
     - synthesis
     - -1.37 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 380,991
     - Search range from the first synthesis
   * - lane placed
     - lane
     - detailed placement, ideal
     - +0.870
     - 0.00
     - -0.599
     - \-
     - \-
     - 482,620
     - Lane placement at SHIFTS = 7
   * - top read mux, before
     - top
     - detailed placement, ideal
     - -2.188
     - -17.16
     - +0.012
     - \-
     - \-
     - 194,086
     - Top placement: the pixel-side register read
   * - top read mux, after
     - top
     - detailed placement, ideal
     - -0.022
     - -0.02
     - +0.012
     - \-
     - \-
     - 194,480
     - Top placement: the pixel-side register read
   * - lane final
     - lane
     - filled GDS, sign-off timing and layout
     - +0.712
     - 0.00
     - +0.058 (fast)
     - 0
     - 0 (router)
     - 508,175
     - Lane from placement to filled GDS
   * - top final
     - top
     - filled GDS, sign-off timing and layout
     - +0.638
     - 0.00
     - +0.117 (fast)
     - 0
     - 0 (router)
     - 1,885,639
     - Top from placement to filled GDS
   * - top after ECO
     - top
     - whole sign-off, stopped in the decks
     - -0.221
     - -0.364
     - met
     - 0
     - 0 (router)
     - 1,885,639
     - Top ECO on the routed database
   * - top, LEF resistances
     - top
     - whole sign-off: all but Activ density
     - +0.213
     - 0.00
     - +0.064
     - 0
     - 0 (router); AFil.g 34.11%
     - 252,938 (sign-off: no decap or fill)
     - Top: extraction with the LEF's resistances
   * - top, decap kept, Activ filler
     - top
     - whole sign-off, SIGNOFF PASS
     - +0.190
     - 0.00
     - +0.106
     - 0
     - 0 (router), DRC and LVS clean
     - 258,694 (sign-off: no decap or fill)
     - Top: extraction with the LEF's resistances
   * - lane, density rules on
     - lane
     - DRC with the density rules
     - \-
     - \-
     - \-
     - \-
     - TM2.c: TopMetal2 0.00% of 25%
     - 508,175 (sign-off: no decap or fill)
     - Rebuild and sign-off from a clean checkout
   * - lane, TopMetal2 fill in 7.5 um strips
     - lane
     - DRC with the density rules
     - \-
     - \-
     - \-
     - \-
     - TM2Fil.a1: 268 markers (strips over 10 um long)
     - 508,175 (sign-off: no decap or fill)
     - Rebuild and sign-off from a clean checkout
   * - lane, TopMetal2 fill
     - lane
     - DRC with the density rules
     - \-
     - \-
     - \-
     - \-
     - clean, TopMetal2 30.1%
     - 508,175 (sign-off: no decap or fill)
     - Rebuild and sign-off from a clean checkout
   * - rebuild 1
     - both
     - whole sign-off from an empty build folder: lane PASS, top FAIL
     - -0.093 (top)
     - -0.09
     - +0.114 (top)
     - 0
     - 0 (router), DRC with density and LVS clean at both levels
     - 258,311 (top)
     - Rebuild and sign-off from a clean checkout
   * - top, read registers fenced
     - top
     - detailed placement, ideal
     - -37.58
     - -10,790
     - +0.262
     - \-
     - \-
     - 314,417
     - Rebuild and sign-off from a clean checkout
   * - top ECO, late capacitance raised in its extraction
     - top
     - ECO, stopped (RCX-0612 inside the routed repair)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Rebuild and sign-off from a clean checkout
   * - rebuild 2, ECO setup margin 0.45 ns
     - both
     - whole sign-off from an empty build folder: PASS, PASS
     - +0.337 (top)
     - 0.00
     - +0.114 (top)
     - 0
     - 0 (router), DRC with density and LVS clean at both levels
     - 258,345 (top)
     - Rebuild and sign-off from a clean checkout
   * - lane, kit's extra rules
     - lane
     - DRC with the kit's maximal rule set
     - \-
     - \-
     - \-
     - \-
     - 0 markers (5,638 s)
     - \-
     - Rebuild and sign-off from a clean checkout
   * - Release 1.0
     - both
     - whole sign-off with the release bars, from an empty build folder: PASS, PASS
     - +0.337 (top)
     - 0.00
     - +0.114 (top)
     - 0
     - 0 (router), DRC with density and LVS clean at both levels
     - 258,345 (top)
     - Release 1.0
   * - top, kit's extra rules
     - top
     - DRC with the kit's maximal rule set
     - \-
     - \-
     - \-
     - \-
     - 439,949 markers in 8 rules (filler widths, bar slits), 3,523 s
     - \-
     - Rebuild and sign-off from a clean checkout
   * - top, fill squares
     - top
     - whole sign-off, SIGNOFF PASS; kit's extra rules
     - +0.337
     - 0.00
     - +0.114
     - 0
     - DRC with density and LVS clean; extra rules 4 markers (Slt.c.TM2)
     - 258,345
     - Top: fill at the kit's filler sizes
   * - Release 1.1
     - both
     - whole sign-off with the release bars, from an empty build folder: PASS, PASS
     - +0.337 (top)
     - 0.00
     - +0.114 (top)
     - 0
     - 0 (router), DRC with density and LVS clean at both levels, collector bars slitted
     - 258,345 (top)
     - Release 1.1
   * - kit's extra rules, Release 1.1
     - both
     - DRC with the kit's maximal rule set on the release's GDS files
     - \-
     - \-
     - \-
     - \-
     - 0 markers at both levels (lane 5,317 s, top 3,029 s)
     - \-
     - Release 1.1
   * - ECO 1, layouts 1 to 3
     - top
     - metal-only ECO, detailed route; sign-off not run
     - -1.302 to -0.802 (into align_count, flow)
     - \-
     - +0.115
     - 0
     - 0 (router)
     - 258,345
     - ECO 1
   * - ECO 1, layout 4
     - top
     - crossing at three times the spacing; sign-off slack and routing checks
     - +0.463 (flow), +0.170 (sign-off)
     - 0.00
     - +0.114
     - 0
     - 0 (router), routing check passed
     - 258,345
     - ECO 1
   * - ECO 1, first whole sign-off
     - top
     - whole sign-off: FAIL on record alone (no row for the new configuration yet), 31 other checks passed
     - +0.290
     - 0.00
     - +0.114
     - 0
     - DRC with density and LVS clean
     - 258,345
     - ECO 1
   * - ECO 1
     - top
     - metal-only ECO from 11 spares on Release 1.1's routed top; whole sign-off PASS
     - +0.290
     - 0.00
     - +0.114
     - 0
     - 0 (router), DRC with density and LVS clean, kit's extra rules 0 markers; 0 cells added, removed or moved
     - 258,345
     - ECO 1
   * - Release 1.2
     - all three
     - whole sign-off with the release bars, from an empty build folder: PASS, PASS, PASS
     - +0.290 (ECO top)
     - 0.00
     - +0.114 (ECO top)
     - 0
     - DRC with density and LVS clean in all three
     - 258,345 (ECO top)
     - Release 1.2
   * - kit's extra rules on lane-edge clips, Release 1.2
     - top
     - maximal rule set on three flattened 40 um clips of each top's GDS, lanes in
     - \-
     - \-
     - \-
     - \-
     - 0 markers away from the clips' edges, where the black-boxed runs gave M2.d twice and M3.d once
     - \-
     - Lane-edge markers of the extra rules
   * - Extraction correlation
     - lane and top
     - rebuilt with routed repair on the sign-off's extraction; sign-off slack checks alone
     - +0.712 (lane), +0.079 (top)
     - 0.00
     - +0.058 (lane), +0.089 (top)
     - 0
     - 0 (router); DRC and LVS not run
     - \-
     - Extraction correlation
   * - 130 MHz first integrated build
     - lane and top
     - final database at 7.69 ns, flow only
     - +0.011 (lane), -0.415 (top, every failing path from ``scan_en``)
     - -45.9 (top)
     - +0.058 (lane), +0.133 (top)
     - 0
     - 0 (router)
     - \-
     - Release 2.0
   * - 130 MHz, scan_en setup out of the flow's timing
     - top
     - final database at 7.69 ns, flow only
     - +0.240
     - 0.00
     - +0.100
     - 0
     - 0 (router)
     - \-
     - Release 2.0
   * - make signoff RECORD=1, four configurations
     - lane and top
     - sign-off; stopped after the lanes' verdicts
     - lane +0.921 (118 MHz), +0.165 (130 MHz); top crossings failed (one first stage fed seven second stages)
     - 0.00
     - +0.058 (lane)
     - 0
     - lane DRC with density and LVS clean
     - 516,638 (lane)
     - Release 2.0
   * - a reset synchronizer for each strip and lane, top --record runs
     - top
     - sign-off of both grades
     - +1.010 (118 MHz), +0.230 (130 MHz)
     - 0.00
     - +0.073
     - 0
     - DRC with density and LVS clean; levels failed on lane runs older than the top's RTL
     - 256,217
     - Release 2.0
   * - Release 2.0, make signoff RELEASE=1 on a fresh clone (043346a)
     - lane and top
     - sign-off of all four configurations and the project checks; correlation step failed (script fault, fixed in c76cf14)
     - lane +0.921 / +0.165, top +1.010 / +0.230 (118 / 130 MHz)
     - 0.00
     - +0.058 (lane), +0.073 (top)
     - 0
     - DRC with density and LVS clean at both levels; extra rules 0 markers
     - 516,638 (lane), 256,217 (top)
     - Release 2.0
   * - second release run at the head (ad60e72)
     - lane and top
     - build and both lane sign-offs; stopped before the tops
     - lane +0.921 / +0.165
     - 0.00
     - +0.058 (lane)
     - 0
     - lane DRC with density and LVS clean
     - 516,638 (lane)
     - Release 2.0
   * - release 2.1, first integrated build (lane cfg_busy, top reset-domain fixes)
     - lane and top
     - flow's final report
     - lane +0.137, top +0.031, then -0.034 after the FIFO-register change (130 MHz, pixel reset recovery)
     - 0.00, -0.034
     - +0.098 (lane), +0.085 (top)
     - 0
     - \-
     - \-
     - Release 2.1 (the lane's tree of buffers alone: insertion 1.802 ns)
   * - lane tree from listed cells, middle delay cells on the reset stages
     - lane and top
     - flow's final report
     - lane +0.163, top +0.199 (130 MHz)
     - 0.00
     - +0.097 (lane), +0.092 (top)
     - 0
     - \-
     - 515,094 (lane)
     - Release 2.1
   * - make signoff RECORD=1, four configurations
     - lane and top
     - sign-off; both lanes PASS, both tops failed clocks
     - lane +0.919 / +0.163, top +0.976 / +0.196 (118 / 130 MHz)
     - 0.00
     - +0.097 (lane), +0.092 (top)
     - 0
     - DRC with density and LVS clean at both levels; top clock pin slew 150.96 ps at typical, over 150
     - 515,094 (lane), 261,220 (top)
     - Release 2.1
   * - Release 2.1, make signoff RELEASE=1 on a fresh clone (6a00a98)
     - lane and top
     - sign-off of all four configurations, the project checks and the correlation step, all passing (5,365 s)
     - lane +0.919 / +0.163, top +0.973 / +0.193 (118 / 130 MHz)
     - 0.00
     - +0.097 (lane), +0.112 (top)
     - 0
     - DRC with density and LVS clean at both levels; top extra rules 0 markers
     - 515,094 (lane), 266,292 (top)
     - Release 2.1
   * - top with ``fifo_alive`` cleared by ``hresetn``, tree from the whole library
     - top
     - sign-off timing (``--only timing``, 130 MHz)
     - -0.328 (pixel reset recovery), -0.131 (``u_pix_regs`` setup)
     - -1.118 (recovery)
     - +0.101
     - 0
     - \-
     - \-
     - Release 2.2
   * - top tree from the lane's listed cells
     - top
     - sign-off timing (``--only timing``, 130 MHz)
     - +0.021
     - 0.00
     - +0.120
     - 0
     - \-
     - 258,797
     - Release 2.2
   * - make signoff RECORD=1, four configurations
     - lane and top
     - sign-off of all four, the project checks, power breakdown, correlation and endpoints, all passing (5,380 s, peak 23.9 GiB)
     - lane +0.919 / +0.163, top +0.801 / +0.021 (118 / 130 MHz)
     - 0.00
     - +0.097 (lane), +0.120 (top)
     - 0
     - DRC with density and LVS clean at both levels
     - 515,094 (lane), 258,797 (top)
     - Release 2.2
   * - kit's extra DRC rules on both release GDS files
     - lane and top
     - ``make extra-rules-lane``, ``make extra-rules-top``
     - \-
     - \-
     - \-
     - \-
     - 0 markers at both levels (lane 7,789 s, top 4,648 s)
     - \-
     - Release 2.2
   * - Release 2.2, make signoff RELEASE=1 on a fresh clone (5237d50)
     - lane and top
     - sign-off of all four configurations, the project checks, power breakdown, correlation and endpoints, all passing at one commit (6,356 s, peak 24.9 GiB)
     - lane +0.919 / +0.163, top +0.801 / +0.021 (118 / 130 MHz)
     - 0.00
     - +0.097 (lane), +0.120 (top)
     - 0
     - DRC with density and LVS clean at both levels
     - 515,094 (lane), 258,797 (top)
     - Release 2.2
   * - flat timing check, port delays from the top's own registers
     - die
     - ``make check-timing-top`` on release 2.2's final netlists, 130 MHz
     - +0.021 (the pixel reset's recovery)
     - 0.00
     - +0.180 (``pix_data_1[9]``, was -0.039)
     - \-
     - \-
     - \-
     - Flat timing at the ports
   * - four-state ``edges`` run, saturation guard at the 513th word
     - lane (RTL)
     - testbench in four states, both periods, and the sign-off's function checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Saturation flags over unwritten memory
   * - baseline: release 2.2's layouts, power check in the full-line-rate window
     - lane and top
     - ``signoff run ... --only power,ir`` on release 2.2's release build, both grades
     - \-
     - \-
     - \-
     - \-
     - \-
     - lane 76.48 / 84.23 mW, die 317.30 / 349.41 mW (118 / 130 MHz)
     - Release 2.3
   * - lane power steps 1 to 4 (data pins and read gates, estimator gates, slots, held data)
     - lane
     - routed lane, ``--only power`` at 130 MHz after each step
     - \-
     - \-
     - \-
     - \-
     - \-
     - 81.78, 80.51, 77.58, 75.09 mW (84.23 before)
     - Release 2.3
   * - lane with the power recovery, lane sign-off in make signoff RECORD=1
     - lane
     - sign-off at both grades
     - +1.076 / +0.320
     - 0.00
     - +0.132
     - 0
     - DRC with density and LVS clean; clock insertion 2.010 ns over the budget of 1.9 ns
     - 536,790
     - Release 2.3
   * - top with the power recovery, first build
     - top
     - sign-off at 118 MHz stopped
     - \-
     - \-
     - \-
     - 0
     - electrical: ``scan_in[22]`` met a flop with no buffer
     - \-
     - Release 2.3
   * - top, scan inputs buffered and ECO margins 0.25 / 0.13 ns, --record
     - top
     - sign-off at both grades
     - +0.790 / +0.153
     - 0.00
     - +0.034 (the pixel reset's removal in shift, fast)
     - 0
     - DRC with density and LVS clean
     - 269,342
     - Release 2.3
   * - Release 2.3, make signoff RELEASE=1 on a fresh clone (1848393)
     - lane and top
     - sign-off of all four configurations passing with both power goals; check-lane (clock insertion) and correlate failed, both listed (6,101 s, peak 22.8 GiB)
     - lane +1.076 / +0.320, top +0.790 / +0.153 (118 / 130 MHz)
     - 0.00
     - +0.132 (lane), +0.034 (top)
     - 0
     - DRC with density and LVS clean at both levels; the kit's extra rules 0 markers on both GDS files
     - 536,790 (lane), 269,342 (top)
     - Release 2.3
   * - lane port check, the lane's reference taken as at sign-off
     - die
     - ``make check-ports-top`` on the release 2.4 development layouts, both grades and corners
     - -0.881 (margin, ``u_lane3/cfg_wdata[16]``)
     - \-
     - -0.393 (margin, ``u_lane2/stat_offset[17]``)
     - \-
     - \-
     - \-
     - Lane port check conventions
   * - lane, synthesis at high effort
     - lane
     - placement
     - +0.179 (7.69 ns)
     - 0.00
     - \-
     - 0
     - \-
     - 504,267 (placed; 505,390 before)
     - Release 2.4
   * - lane, clock tree without gate copies (two netlists)
     - lane
     - clock tree
     - latest register 1.890 and 1.750 ns at slow
     - \-
     - \-
     - \-
     - \-
     - \-
     - Release 2.4
   * - lane, gate copies of at most 32 to 128 sinks (two netlists)
     - lane
     - clock tree
     - latest register 1.531 to 1.843 ns at slow; 64 sinks 1.608 and 1.531
     - \-
     - \-
     - \-
     - \-
     - \-
     - Release 2.4
   * - lane, gate copies of at most 64 sinks, routed, --record
     - lane
     - sign-off at both grades
     - +1.031 / +0.275
     - 0.00
     - +0.103
     - 0
     - DRC with density and LVS clean; the kit's extra rules passed
     - 539,095
     - Release 2.4
   * - top, east reset stage 700 um along the pin's channel, per-flop reset cells
     - top
     - sign-off slack at 7.69 ns
     - +0.321
     - 0.00
     - +0.134
     - 0
     - \-
     - \-
     - Release 2.4
   * - top, channels cleared, east stage at the pin, root left to the builder (inv_4)
     - top
     - sign-off slack at 7.69 ns
     - -0.262 (the pixel reset's recovery)
     - \-
     - \-
     - 0
     - \-
     - \-
     - Release 2.4
   * - top, root inv_16
     - top
     - sign-off at both grades
     - +0.251 at 7.69 ns
     - 0.00
     - +0.160
     - 0
     - antenna miss at u_lane0/in_word[0] (ratio 281)
     - 272,552
     - Release 2.4
   * - top, lane pin gate areas on their pin layers, --record
     - top
     - sign-off at both grades
     - +1.048 / +0.268
     - 0.00
     - +0.160
     - 0
     - DRC with density and LVS clean, antennas clean
     - 272,517
     - Release 2.4
   * - Release 2.4, make signoff RELEASE=1 on a fresh clone (265ee58)
     - lane and top
     - sign-off of all four configurations passing with both power goals; the lane port check failed, listed (3,961 s, peak 22.8 GiB)
     - lane +1.031 / +0.275, top +1.048 / +0.268 (118 / 130 MHz)
     - 0.00
     - +0.103 (lane), +0.160 (top)
     - 0
     - DRC with density and LVS clean at both levels; the kit's extra rules 0 markers on both GDS files (the top's 4 at the lanes' edge cleared on clips)
     - 539,095 (lane), 272,517 (top)
     - Release 2.4
   * - lane, twelve flip-flops more, gate copies of up to 64 sinks
     - lane
     - routed
     - +0.247 at 7.69 ns (flow)
     - 0.00
     - +0.134
     - 0
     - \-
     - \-
     - Release 2.5 (latest register 1.94 ns, over the 1.9 ns budget)
   * - lane, gate copies of up to 96 sinks
     - lane
     - sign-off at both grades
     - +1.034 / +0.278
     - 0.00
     - +0.118
     - 0
     - DRC with density and LVS clean, antennas clean
     - 538,425
     - Release 2.5
   * - top, inv_16 root, tree cells left to the builder
     - top
     - routed, repaired
     - -0.009 at 7.69 ns (flow)
     - \-
     - +0.158
     - 0
     - \-
     - \-
     - Release 2.5 (the top's flops at 2.70 ns at slow)
   * - top, buf_16 tree cells, make signoff RECORD=1 (8300172)
     - top
     - sign-off at both grades
     - +1.239 / +0.459
     - 0.00
     - +0.085
     - 0
     - DRC with density and LVS clean, antennas clean
     - 270,806
     - Release 2.5
   * - Release 2.5, make signoff RELEASE=1 on a fresh clone (8efa933)
     - lane and top
     - sign-off of all four configurations passing with both power goals; the lane port check failed, listed (5,107 s, peak 20.7 GiB)
     - lane +1.034 / +0.278, top +1.239 / +0.459 (118 / 130 MHz)
     - 0.00
     - +0.118 (lane), +0.085 (top)
     - 0
     - DRC with density and LVS clean at both levels; the kit's extra rules 0 markers on the top's GDS and on the lane's
     - 538,425 (lane), 270,806 (top)
     - Release 2.5
   * - top, strip straps next to the lanes ending 1 um outside them, make signoff RECORD=1 (e72001b)
     - top
     - sign-off at both grades; lane interface check passing
     - +1.101 / +0.345
     - 0.00
     - +0.085
     - 0
     - DRC with density and LVS clean, antennas clean; the kit's main and extra rules on flattened windows across the lane outlines 0 markers
     - 272,343
     - Release 2.6
   * - Release 2.6, make signoff RELEASE=1 on a fresh clone (1f79f99)
     - lane and top
     - sign-off of all four configurations passing with both power goals; lane interface check passing; the lane port check failed, listed (4,920 s, peak 22.4 GiB)
     - lane +1.034 / +0.278, top +1.101 / +0.345 (118 / 130 MHz)
     - 0.00
     - +0.118 (lane), +0.085 (top)
     - 0
     - DRC with density and LVS clean at both levels; the kit's extra rules passing on the top's GDS; the lane interface check 0 markers
     - 538,425 (lane), 272,343 (top)
     - Release 2.6
