Lane-edge markers of the extra rules
====================================

The kit's extra DRC rules (``make extra-rules-top``) printed three minimum-area markers on the top's GDS, both on Release 1.1's top and on the ECO's top of Release 1.2.
The top's DRC counted none of them, because each lies inside a lane outline and the lanes are black boxes at the top.
The lane's own run of the same rules on its own GDS gave 0 markers in 5,155 s.
We cut a clip around each marker from the top's GDS with the lanes' shapes in, flattened it and ran the same deck on it.
None of the three is on the merged die.

Markers
-------

These are the markers of both top runs, the same boxes in each (release 1.2's build, ``build/signoff/mekong_arc_extra_rules`` and ``build/signoff/mekong_arc_eco1_extra_rules``).

.. code-block:: text

   Rule M2.d: 2 error(s)
   Rule M3.d: 1 error(s)
   Number of DRC errors for maximum rule set: 3
   black boxes, not checked inside: arc_lane (passed in .../arc_lane/report.json)

.. list-table::
   :header-rows: 1

   * - rule
     - marker box (um)
     - lane
     - place in the lane
   * - M2.d (0.144 um2)
     - 1863.255, 2128.255 to 1863.465, 2128.545
     - ``u_lane0``
     - 1.955 um above its south edge
   * - M2.d (0.144 um2)
     - 1860.375, 799.595 to 1860.585, 799.885
     - ``u_lane2``
     - 0.695 um above its south edge
   * - M3.d (0.144 um2)
     - 154.415, 2324.435 to 154.705, 2324.645
     - ``u_lane0``
     - 0.815 um inside its west edge

Each marker is 0.21 x 0.29 um (0.061 um2), exactly the landing pad of one of the lane's own vias: a ``VIA_Via2_YX`` pad on Metal2 for the first two and a ``VIA_Via3_XY`` pad on Metal3 for the third.

Clips
-----

``make extra-rules-clips`` reads the markers from the run's report database, cuts a window of 20 um around each from the top's GDS, flattens it so that the lane's shapes and the top's form one layout, and runs the kit's maximal deck on it with the options of the top's run (``thr=1``, ``threads=1``, ``run_mode=flat``, ``no_recommended=false``).
A polygon cut by the window's edge is smaller than on the die, so markers within 2 um of the edge are listed apart and not counted.
It fails on a counted marker of the input markers' rules, and on a missing GDS, report database or deck.
The deck takes 5 to 7 s on a clip, and the whole run about 22 s, most of it reading the top's GDS.

This worktree's build folder holds no layout, so we ran the target on release 1.2's files:

.. code-block:: text

   make extra-rules-clips CLIPS_GDS=.../eco1/final.gds \
       CLIPS_MARKERS=.../signoff/mekong_arc_eco1_extra_rules/drc/extra.lyrdb CLIPS_DIR=build/extra_rules_clips_eco1
   make extra-rules-clips CLIPS_GDS=.../mekong_arc/final.gds \
       CLIPS_MARKERS=.../signoff/mekong_arc_extra_rules/drc/extra.lyrdb CLIPS_DIR=build/extra_rules_clips_top

The GDS files are the ECO's top (``fb02ab8d...``) and Release 1.1's top (``55370071...``), both with the lane's GDS ``9fabfd78...``.
Both runs printed the same table:

.. code-block:: text

   clip     rule     marker box (um)                              seconds    M2.d    M3.d  other rules (edge band)
   clip_1   M2.d     (1863.255,2128.255;1863.465,2128.545)            6.6       0       0  - (... M2.d 3, ... M3.d 4, ...)
   clip_2   M2.d     (1860.375,799.595;1860.585,799.885)              5.8       0       0  - (... M2.d 9, ... M3.d 3, ...)
   clip_3   M3.d     (154.415,2324.435;154.705,2324.645)              5.9       0       0  - (... M3.d 1, ...)
   extra_rules_clips: PASS, 3 clips without a marker of M2.d, M3.d

No clip has a marker of any rule away from its edge band.
The edge band's markers (wells, Activ, GatPoly and metal ends of the cells and wires that the window cuts) come from the cut alone.

.. list-table::
   :header-rows: 1

   * - marker
     - top's run, lanes as black boxes
     - clip with the lane's shapes
     - polygon on the die
   * - M2.d, ``u_lane0``
     - 1 marker
     - 0
     - pad and the lane's Metal2 wire, 0.21 x 2.81 um, 0.565 um2
   * - M2.d, ``u_lane2``
     - 1 marker
     - 0
     - pad and the lane's Metal2 wire, 0.21 x 4.07 um, 0.817 um2
   * - M3.d, ``u_lane0``
     - 1 marker
     - 0
     - pad and the lane's Metal3 wire, 194.6 um long, 38.9 um2

Cause
-----

At each marker the pad belongs to the lane and sits on the lane's own wire, which runs further into the lane.
The layout that the top's DRC reads keeps only part of each lane's shapes, those near its outline, against which the top's metal is checked for spacing and shorts.
At all three markers the pad is kept and the wire that it lands on is not, and the lone pad is then under the minimum area.
No top wire, top fill or pin shape takes part in these polygons, and the top's fill keeps 0.5 um off the lanes' outlines.
On the merged die, and on the lane's own GDS, each pad is part of a wire well over the minimum area.

The markers therefore come from cutting the lanes out as black boxes, and no flow file needs to change.
They will come back on every run of the top's extra rules while the lanes are black boxes there, so ``make extra-rules-clips`` should follow each ``make extra-rules-top``.

Failing case
------------

``make extra-rules-clips-case`` draws a GDS with a Metal2 island of 0.2 x 0.3 um beside a legal wire and a report database that names the island as an M2.d marker, and passes only when the clip script fails on them and on a missing GDS.

.. code-block:: text

   clip     rule     marker box (um)                              seconds    M2.d  other rules (edge band)
   clip_1   M2.d     (1.2,4.85;1.4,5.15)                              4.2       1  - (-)
   extra_rules_clips: FAIL, markers of M2.d on the merged layout in clip_1
   extra_rules_clips: FAIL, build/extra_rules_clips_case/missing.gds is missing

Not run
-------

- ``make extra-rules-clips`` with its own inputs (``build/mekong_arc/final.gds`` and the markers of this build's ``make extra-rules-top``), since neither was built here. Without them it stops on the missing GDS.
- The top's extra rules were not run again. The markers are those of release 1.2's two runs.
- The kit's main deck and density rules were not run on the clips. The three markers come from the maximal deck, and density is measured over the whole die.
