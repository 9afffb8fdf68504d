Release 1.1
===========

Release 1.1 is commit 5e39783.
It changes two parts of the hand-off of Release 1.0 (commit 5b7af36) and moves no cell: the TopMetal2 collector bars of the top carry slits, drawn in the GDS alone, and each corner has its own parasitics, from which the lane's timing views for the top's sign-off and the hand-off are written.
The netlists, the placement and routing, the pins and the outlines of both levels are those of Release 1.0, and so are both final DEF files (same SHA-256 sums, see Hand-off).
We cloned the commit fresh and ran ``make signoff RELEASE=1 THREADS=6`` with an empty build folder.
``signoff/pending`` is empty.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS arc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mekong_arc: 31 passed; not applicable: frozen, rebuilt, faults

Both runs compared their figures with ``runs/signoff.csv`` and every figure matched (``record`` passed at both levels), so the file was not renewed.
The top's whole sign-off on the new GDS had passed before in the working build, with the same 31 checks and figures.

Slits in the collector bars
---------------------------

The kit allows TopMetal2 wider than 30 um only with slits (Slt.c.TM2), and its extra rules marked the four 40 um collector bars (run record "Top: fill at the kit's filler sizes").
We slit the bars rather than split them.
Split into bars of at most 30 um with TM2.bR's 5 um between them, each bar would lose 5 um of its 40 over its whole length, the 40 um taps would straddle the split, and the bars would have to change in the database, since the grid script draws them.
Slits are drawn in the GDS alone, as the fill is, so the DEF stays that of Release 1.0, and they leave the middle of each bar, where the taps' centres and labels lie, unbroken.

The top's GDS stage finds every TopMetal2 plate of the top wider than 29 um (the four bars, and it fails on any other shape) and draws two rows of slits on the slit layer (134/24) at a third and two thirds of the bar's width.
Slits are 3 um wide (Slt.a: at least 2.8), at most 18 um long (Slt.b: at most 20), with 6 um bridges, 2 um from the bar's ends (Slt.f: 1 um) and 2 um from the TopVia2 arrays (Slt.h4: 1 um).

.. code-block:: text

   TopMetal2 slits in each plate wider than 29 um:
     bar 11.08 to 3599.00 by 12.34 to 52.34 um: 380 slits, 10.07% of the bar, longest unslit run along a row 6.88 um
     bar 11.08 to 3599.00 by 57.34 to 97.34 um: 380 slits, 10.07% of the bar, longest unslit run along a row 6.88 um
     bar 11.08 to 3599.00 by 2801.92 to 2841.92 um: 380 slits, 10.07% of the bar, longest unslit run along a row 6.88 um
     bar 11.08 to 3599.00 by 2846.92 to 2886.92 um: 380 slits, 10.07% of the bar, longest unslit run along a row 6.88 um

The density deck asks at least 6% of slits in a plate over 35 um square (Slt.i), and the bars have 10.07%.
The sign-off's IR analysis reads the DEF and so sees the bars whole.
The project's IR check now reads the slit list that the GDS stage writes, replaces each bar by the metal left between its slits, and checks that the metal taken out equals the slits' area.
It was seen to fail on a slit outside every bar and on an unreadable line.
The kit's deck reads TopMetal2 as drawn, without the slits, for its width and spacing rules, so the TopMetal2 spacing check on the database stands as it was.

.. list-table::
   :header-rows: 1

   * - check
     - Release 1.0
     - Release 1.1
   * - static drop from the ten taps at 1.25 times the peak estimate, VDD
     - 0.557%
     - 0.598% (7.17 mV)
   * - the same, VSS
     - 0.578%
     - 0.614% (7.37 mV)
   * - TopMetal2, closest pair of wide shapes running side by side over 50 um
     - 5.0 um
     - 5.0 um
   * - sign-off IR, VDD and VSS (database, bars whole)
     - 0.205%, 0.183%
     - 0.205%, 0.183%

Kit's extra rules
-----------------

The sign-off leaves the kit's extra rules out of a release over 10,000 cells (``decks.extra_rules = false``), so they were run on their own on the release's GDS files, from copies of the configurations with them on and every time-out raised 20 times, at two threads.
The lane's GDS is that of Release 1.0 (``9fabfd78...``), and the top's GDS has the release's sum (``55370071...``).

.. list-table::
   :header-rows: 1

   * - level
     - command
     - wall time (s)
     - result
   * - lane
     - ``make extra-rules-lane``
     - 5,317
     - ``PASS drc 3 of 3 items passed``, ``Number of DRC errors for maximum rule set: 0``
   * - top
     - ``make extra-rules-top``
     - 3,029
     - ``PASS drc 3 of 3 items passed``, drc_violations 0

On the top the deck itself printed 3 markers, two of M2.d and one of M3.d (minimum area), each within 2 um inside a lane's outline (at 1863.3, 2128.3 and 1860.4, 799.6 and 154.4, 2324.4 um).
The sign-off checks the top with the lanes as black boxes and does not count markers inside them, since each lane is checked on its own GDS, where the same rules gave 0 markers.
These three are pieces of the top's wiring cut at a lane's edge, where the lane's own metal is taken out.

Parasitics for each corner
--------------------------

The sign-off extracts each level once with the kit's rules and the LEF's via resistances, and times its slow corner with that capacitance raised by 12% and its fast corner with it lowered by 12% (``*C_UNIT 1.12 PF`` and ``0.88 PF`` in the SPEF files of its ``parasitics`` folder, beside the one extraction script and its log).
The flow's final stages write one nominal extraction, which both layouts were built against and which the flow keeps.
``make`` now writes each level's ``corners/final_slow.spef``, ``final_typ.spef`` and ``final_fast.spef`` from it, with the same three scales and resistance unchanged, and writes the lane's Liberty views again from these, one corner in each session (``build/arc_lane/corner_views``).
The top's sign-off and the hand-off read those, the flat timing reads each corner's files, and the plain SDC is written with the slow file.
The top's flow still reads the earlier views (``build/arc_lane/views``), so the layout rebuilds exactly, and both DEF files came out with Release 1.0's sums.

The three SPEF files of a level now differ (``sha256sum build/handoff/*/final_*.spef`` prints three sums a level), and the typical file is Release 1.0's nominal file.
Each level's typical view is unchanged, and its slow and fast views are new.
The sign-off's figures did not move: the top's worst paths lie inside the top, and the lanes' boundary arcs left enough slack.

Correlation
-----------

``make correlate`` takes the worst setup path at slow and the worst hold path at fast from each level's sign-off and reads them again as the flow's final stages read them (the level's database, the nominal extraction, both corners in one session) and as the flat timing check reads them (each corner's parasitics).
These are its figures on the release build.

.. list-table::
   :header-rows: 1

   * - level
     - check
     - path (start, end)
     - flow's final report (ns)
     - flat timing (ns)
     - sign-off (ns)
   * - arc_lane
     - setup, slow
     - ``u_estimator.rise_below[0]$_DFF_PN0_``, ``u_estimator.final_count[1]$_DFFE_PN0P_``
     - +0.744
     - +0.589
     - +0.712
   * - arc_lane
     - hold, fast
     - ``current_q[1][41]$_DFF_PN0_``, ``u_memories.g_memory[0].u_sram.u_macro``
     - +0.084
     - +0.064
     - +0.058
   * - mekong_arc
     - setup, slow
     - ``u_pix_regs.address[4]$_DFF_PP0_``, ``u_pix_regs.rdata[4]$_DFF_PP0_``
     - +0.675
     - +0.172
     - +0.337
   * - mekong_arc
     - hold, fast
     - ``u_summary.captured[2][11]$_DFF_PP0_``, ``u_summary.running[3][15]$_DFFE_PP0P_``
     - +0.117
     - +0.115
     - +0.114

Each reading's own worst path:

- flow, arc_lane, setup at slow: +0.744 ns, ``u_estimator.rise_below[0]$_DFF_PN0_/Q`` to ``u_estimator.final_count[1]$_DFFE_PN0P_/D``
- flow, arc_lane, hold at fast: +0.078 ns, ``in_data[29]`` to ``current_q[1][29]$_DFF_PN0_/D``
- flow, mekong_arc, setup at slow: +0.442 ns, ``u_pix_reset.second_stage$_DFF_PN0_/Q`` to ``u_summary.captured[3][0]$_DFF_PP0_/RESET_B``
- flow, mekong_arc, hold at fast: +0.115 ns, ``u_summary.captured[1][27]$_DFF_PP0_/Q`` to ``u_summary.running[1][28]$_DFF_PP0_/SCD``
- flat, die, setup at slow: +0.172 ns, ``u_pix_regs.address[4]$_DFF_PP0_/Q`` to ``u_pix_regs.rdata[4]$_DFF_PP0_/D``
- flat, die, hold at fast: +0.060 ns, ``u_lane2/current_q[1][56]$_DFF_PN0_/Q`` to ``u_lane2/u_memories.g_memory[0].u_sram.u_macro/A_DIN[56]``

A reading of the flow's database with the corner files, in place of the nominal one, gave the flat figures to the picosecond (+0.172, +0.589 and +0.064 ns), so the flow's differences come from the capacitance scales and the extraction.
A flat reading of the two setup paths with the sign-off's own parasitic files gave +0.711 ns (lane) and +0.336 ns (top), within a picosecond of the sign-off, so the flat timing's difference is the extraction alone.

- The flow's extraction gives more capacitance than the sign-off's from the same rules: 2.2% in total on nets over 5 fF (median 2.8% a net at the top and 3.7% in the lane, 10th to 90th percentile 0.98 to 1.10 times). This costs the top's read path 165 ps and the lane's estimator path 123 ps at slow, so the flat timing and the hand-off's SPEF read setup on the pessimistic side.
- The flow reads setup at nominal capacitance. On the top's read path the 12% more capacitance costs 503 ps, of which the lighter extraction gives 165 back, so the flow reads it 338 ps better than the sign-off. The top's ECO keeps 0.45 ns of setup in hand for this, and its setting now states the measured 0.338 ns. On the lane's path the scale costs 155 ps and the extraction gives 123 back (flow +32 ps).
- The lane's worst hold path, into a memory's data input, reads 26 ps better in the flow at nominal capacitance than at the sign-off's 0.88 times, and the flat reading 6 ps better, since the heavier extraction slows the data.

Hand-off
--------

``make handoff`` wrote these files from the release build.

.. code-block:: text

   78ebfb2d8ba728727ecfbfe7ce4f0d01bd7a7cf1ad3c1a54744fd099ad9277ee       234410 ./arc_lane/arc_lane.lef
   92c0b160817430b50b58892ec722d7144e1d70bcbbe24ee93ccc2dc1503df828      2356066 ./arc_lane/arc_lane_fast.lib
   eb9fc85efa75df8f7c3706e93bf84985cdfb5838d2b2ffa7b34fe874055f984c       241385 ./arc_lane/arc_lane_func.sdc
   5377735431cfd5c094410768e90a25f766bed06af862721de0de31f19a4c75b4       241396 ./arc_lane/arc_lane_shift.sdc
   31fa29ea17fa3720809a6c4e3df89c853ee59b70a735c14f5e8f197694ea7247      2344637 ./arc_lane/arc_lane_slow.lib
   61d9d2f5f735ed34c12f325922c736e957379be8e05fc176116ef9c5623e7d1f      2357741 ./arc_lane/arc_lane_typ.lib
   9fabfd78380c7c55afe90de4f3562d466f9b5145b44721d267802290fc77fa88     46797160 ./arc_lane/final.gds
   5ab918a9b3d096a60da606d25df5e83f66a806fa4aeef338201dd01813e0ace9      7441231 ./arc_lane/final.v
   7e338bc80d860d529dfe5dc7d638d3f68582fe7f6a7f2fadd27a88927cccec9d     46803289 ./arc_lane/final_fast.spef
   480a719cab4f9400256a71ddfb523a0b77eb1c8feaa3168818741eb8ce021076     46803289 ./arc_lane/final_slow.spef
   bb38e8095f94f3dfdf11dbcba8a2f040350ef54daaa2067269dad3f036f7ba4a     46803286 ./arc_lane/final_typ.spef
   553700719fd2758a6dc51d858e24d41c8d888c37fd470329a88306d787a2671b     81525122 ./mekong_arc/final.gds
   4220849475ba61431a3e3c024cbe33d7e5d12ac5b880e4df86c541eea9fe274e      5963266 ./mekong_arc/final.v
   d61e487aa0655981d3d80cd392f3a1cc24fa1ae2d9777dbc710a797aaf61b3ae     22902144 ./mekong_arc/final_fast.spef
   09a644e8789f39c03e2e87ff9af3d89dd738950bf1a6e73d7bb4b959b3f513de     22902144 ./mekong_arc/final_slow.spef
   869ade8b8e356980af1b53deafd9943ea1c42bb793ab2c1ee9e7150fdeb407f7     22902141 ./mekong_arc/final_typ.spef
   5d57e56c79a0a03c8426991e8326e9e60d1c01d4f93822987b519fecf1d21bf0       293607 ./mekong_arc/mekong_arc.lef
   1a275b8c8bebdefadfdaa7c725310757bcaff5caa0dab4ffbfa86d6d1689e1e5      2238755 ./mekong_arc/mekong_arc_fast.lib
   62ee5a47051189a18f4d8f66ab64f71cb08c4b958e91d1e63caaba81ba837eaf       296029 ./mekong_arc/mekong_arc_func.sdc
   2f601000972aa20464d20dc44ddbcbacdc00fdadae241f359700d2aa25d3ffd4       296556 ./mekong_arc/mekong_arc_shift.sdc
   004a1a328977d3c34648b3b330deed3864fe7081226331432a507e86198f87cb      2252833 ./mekong_arc/mekong_arc_slow.lib
   2df1b85eefe683e1fd5408f250c9fae540d500faf3d97e4912e5ef69c4172816      2260690 ./mekong_arc/mekong_arc_typ.lib

Against Release 1.0's manifest (run record "Release 1.0"):

- Equal: both final DEF files (lane ``e06ec7c5...``, top ``91b64670...``, which the manifest does not list), both netlists, the lane's GDS, both abstracts, both typical views and the typical SPEF of each level.
- Changed: the top's GDS (fill in squares and the bars' slits), the slow and fast SPEF of each level (capacitance scaled), the slow and fast views of both levels (the top's timed with the lane's corner views and the corner files), and the four plain SDC files (written with the slow corner's file).

Project checks
--------------

Every project check passed on the release build: flat timing func +0.172 ns setup at slow and +0.060 ns hold at fast between registers and memories, on each corner's parasitics (Release 1.0: +0.442 and +0.058 ns on the nominal ones), shift met; IR from the ten taps with the slits cut out 0.598% (VDD) and 0.614% (VSS); TopMetal2 closest wide pair 5.0 um; the stricter antenna deck 0 markers; spares 2.16% (lane, 116 um) and 1.64% (top, 140 um); decap 60.0% and 54.7%; lane utilization 51.7% at the start and 54.6% final; the lane's port registers within 0.083 ns of the mean clock arrival; scan shift through all 24 chains and the four-state reset simulation.
The sign-off's own figures are those of Release 1.0: setup +0.712 ns (lane) and +0.337 ns (top) at slow, hold +0.058 and +0.114 ns at fast, power 40.21 and 169.52 mW, IR 0.101% and 0.205% (VDD), DRC with density and LVS clean at both levels.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - step
     - wall time (s)
   * - build from an empty folder: both levels to filled GDS, corner parasitics, views, hand-off, pictures
     - 711
   * - lane sign-off, release bars
     - 857
   * - top sign-off, release bars
     - 1,998
   * - project checks, beside the sign-off (the stricter antenna deck most of it)
     - 1,694
   * - timing correlation
     - 18
   * - in all
     - 3,584

The kit's extra rules ran before, in the working build, on the same GDS files: 5,317 s (lane) and 3,029 s (top), side by side.

Not run or open
---------------

- The kit's extra rules are not part of the release run; they ran on their own on the same GDS files, as above.
- The register port's read path is still the top's worst setup path at +0.337 ns and still crosses the die; it stays open, as in Release 1.0.
- No constraint file covers scan capture, and one control mutant survives at each level (testbench note).
- The four taps on the inner collector bars can only be reached from above (integration notes, Supply).
