Top: extraction with the LEF's resistances
==========================================

After the ECO the top's whole sign-off still failed slew (4.65 ns against 2.51 ns on five pins) and setup (-0.221 ns) on the register port's read-mux nets, while the flow's own extraction saw +0.599 ns and no slew violation.

Cause
-----

The same net, ``net15120`` (a 3,960 um route on Metal3 to Metal5, from a ``sg13g2_buf_8`` at x = 80 um to ``_06946_/C1`` at x = 3,492 um), was extracted three ways with the kit's extraction rules:

.. list-table::
   :header-rows: 1

   * - extraction
     - capacitance (pF)
     - resistance, sum of segments (ohm)
   * - the flow's final stage, on its database
     - 0.898
     - 2,147
   * - the sign-off, on the flow's DEF
     - 0.894
     - 5,929
   * - the flow's database, with the LEF's sheet and via resistances put back
     - 0.898
     - 5,891

The platform's estimate script (``setRC.tcl``) writes its per-unit-length values into the database's routing layers and cuts (vias at 2 ohm against the LEF's 20, for instance), and the flow's extraction read them in place of the LEF's.
The sign-off reads the layout from the DEF with the LEF's values, so every long net was about 2.8 times as resistive there as in the flow, and repair left these nets unbuffered.

Fix
---

The stage scripts now put the LEF's sheet and via resistances back (``use_lef_resistance`` in ``flow/common.tcl``) before they extract or estimate from the extraction rules: at the top from the clock tree stage on, and at the lane before its route-stage timing and its final parasitics (from which its timing views are written).
The lane's layout is unchanged (same DEF and GDS); its parasitics and views changed.
At the top the clock tree, repair and routing now see the real wire resistance.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - top final, flow's slow setup WNS (ns)
     - +0.599
     - +0.220
   * - sign-off slow setup WNS (ns)
     - -0.221
     - +0.213
   * - sign-off hold WNS (ns)
     - met
     - +0.064
   * - sign-off slew
     - 5 pins over, worst 4.65 ns
     - none over
   * - sign-off clock pin slew at typical
     - (first build with the fix, tree built on the old estimates) 161.7 ps on one pin
     - none over 150 ps
   * - lane final, flow's slow setup / fast hold (ns)
     - \-
     - +0.744 / +0.077 (sign-off on the same layout: +0.712 / +0.058)

The first build with the fix applied it only from global routing on: the sign-off's slew and setup passed, but one leaf of the pixel clock tree, built on the old estimates, spanned 800 um with 5 sinks and gave 161.7 ps at the typical corner.
Applying the fix from the clock tree stage on mended it (``signoff run --only slack,electrical,clocks``: all pass, setup +0.213 ns, hold +0.064 ns).

Project checks on this build: flat timing across the hierarchy, functional mode, slow register paths +0.354 ns setup, fast hold +0.062 ns (all endpoints), shift mode met; IR from the ten taps 0.500% VDD and 0.509% VSS; TopMetal2 closest wide pair 5.0 um; scan shift through all 24 chains and the four-state reset simulation pass.

First whole sign-off after the fix
----------------------------------

The whole run (``signoff run signoff/mekong_arc.toml --record``) on that build passed every check but one:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1952 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1805.00, 1450.00) in mekong_arc
   (density deck: layer_area_um2 3571080.188, ratio_percent 34.111, gap 93069.812 um2)
   figures: setup_slack_ns=0.21331 hold_slack_ns=0.064332

Counting the Activ of that GDS (lanes 747,763 um2 each with their filler, the top's cells 580,027 um2) showed the cause: the final DEF held no decap cell.
The ECO stage's ``remove_fillers`` had also removed the decap cells, which the kit's LEF classes as fillers, and put back only fill cells.
The earlier density pass (35.28%) had been on a GDS from before the ECO stage.
Two new project checks on the top's final DEF, ``make check-decap-top`` and ``make check-spares-top``, failed on that layout (decap 0.0% of the free row space; spares 1.48% of the final cell area, the ECO's repair cells having diluted them).

Repairs:

- The ECO stage takes the decap cells out with their places kept (the placer refused to legalize around them: DPL-0002 in the clock tree repair), and after the repair puts each back where no repair cell lies (71,048 of 71,864), then routes again (0 router violations, 0 antenna nets).
- Spares are placed at 1.7% of the cell area, so the final layout keeps 1.64%.
- The top's GDS adds Activ filler in the ring between core and die edge and beside the lanes (0.093 mm2), bringing the die's Activ to 36.14%.

Whole sign-off, SIGNOFF PASS
----------------------------

The second whole run (``signoff run signoff/mekong_arc.toml -j 12 --record``, 37 minutes) gave SIGNOFF PASS with 30 checks; the excerpt is in ``signoff_mekong_arc.txt`` and the recorded figures in ``signoff.csv``.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 2238 s
   PASS  levels       1 of 1 items passed
   figures: ... cell_area_um2=2.5869e+05 wire_length_um=1.7386e+06 power_mw=169.75 period_ns=8.47 setup_slack_ns=0.1902 hold_slack_ns=0.10571 ...
   SIGNOFF PASS mekong_arc: 30 passed; not applicable: frozen, rebuilt, faults, record

Project checks on the same build (``make check-top scan-sim reset-sim``): flat timing, functional mode, +0.383 ns setup at slow and +0.046 ns hold at fast over all endpoints (register paths +0.610 and +0.083), shift mode met; IR 0.508% VDD and 0.507% VSS from the ten taps; TopMetal2 closest wide pair 5.0 um; spares 1.64%, farthest flop 141 um; decap 54.6%; the strict antenna deck 0 markers within a ratio of 220 (29 minutes); scan shift through all 24 chains and the four-state reset simulation pass.
The kit's extra DRC rules were not run (``decks.extra_rules = false``), as at the lane.
