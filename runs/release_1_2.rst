Release 1.2
===========

Release 1.2 is commit 3d3b1f1.
It adds one register function, made as a metal-only ECO on Release 1.1's routed top (run record "ECO 1"): writing 1 to bit 1 of ``CONTROL`` zeroes the five error counters in one pixel clock.
The lane, and every level's layout below Metal1, are those of Release 1.1.
We cloned the commit fresh and ran ``make signoff RELEASE=1 THREADS=6`` with an empty build folder: both levels rebuilt to Release 1.1's database, the ECO applied to the routed top, the sign-off with its release bars on the lane and then on Release 1.1's top and the ECO's top side by side, and the project's checks on both tops beside them.
``signoff/pending`` is empty.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS arc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mekong_arc: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS mekong_arc_eco1: 32 passed; not applicable: rebuilt, faults

Each run compared its figures with ``runs/signoff.csv`` and every figure matched (``record`` passed in all three). The ECO configuration's rows were written by a whole run with ``--record`` on the same layout in the working build (run record "ECO 1").

The kit's extra DRC rules on the ECO's GDS ran on their own in the working build, on the same file as the release's (``fb02ab8d...``): ``PASS drc 3 of 3 items passed`` in 2,726 s at two threads, 0 markers counted (``make extra-rules-eco1``).

Hand-off
--------

``make handoff`` wrote these files from the release build: the lane from its final database and the top from the ECO's.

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
   fb02ab8d22e6cde0f208333397da8e18fda8b14b2d7666775da5b9a0de0d38a9     81595522 ./mekong_arc/final.gds
   66f41e03419f1fddbbe78e6df1ba02f3b2a7624eabcdaa6a46cebc4fe5f17266      5963875 ./mekong_arc/final.v
   7abac7ee2fed61db5df021e9d178ba3b152cbea628868ab76c1f7a5dc5c9c9a2     23029368 ./mekong_arc/final_fast.spef
   85b3852dd32e20a24d04eb2b7857c6bdf257aa727f46054010b42d0e7119fa92     23029368 ./mekong_arc/final_slow.spef
   c979ee48b2901d09461c34174c967b4f98dbe744f130c039b61acd348ae464dc     23029365 ./mekong_arc/final_typ.spef
   5d57e56c79a0a03c8426991e8326e9e60d1c01d4f93822987b519fecf1d21bf0       293607 ./mekong_arc/mekong_arc.lef
   599b763b7fe35a4de7a427f2f64f6ccdac90b70a6e6d543cc9e003df3deb61ab      2239783 ./mekong_arc/mekong_arc_fast.lib
   0e803c454e4a05bd13168e32710568fde9918ec0b31d43cb3987df3b7292471f       294895 ./mekong_arc/mekong_arc_func.sdc
   d931fd667f27eb8d45e731028885209d2345a4a5c74f19c7c16cfdfbe85efd44       295422 ./mekong_arc/mekong_arc_shift.sdc
   f3d8b61ea66ef5fac4da34108d8788f4587e6d2ea11f640c9cf24561e4fbb583      2252833 ./mekong_arc/mekong_arc_slow.lib
   f2e96dc9f28c3bb6a39d3204203e53fe3d157b03e92391de7e7c225258366b80      2260997 ./mekong_arc/mekong_arc_typ.lib

Against Release 1.1's manifest (run record "Release 1.1"), every file of the lane has the same sum, and so has the top's abstract. The top's GDS, netlist, SPEF, timing views and plain SDC are new.

Project checks
--------------

Every project check passed on the release build, on Release 1.1's top and on the ECO's.
On the ECO's layout: flat timing func +0.148 ns setup at slow and +0.060 ns hold at fast between registers and memories, shift met; IR from the ten taps with the slits cut out 0.598% (VDD) and 0.614% (VSS); TopMetal2 closest wide pair 5.0 um; the stricter antenna deck 0 markers; spares 1.59% of the cell area with the 11 in use counted as logic, 53 groups, farthest flip-flop 140 um; decap 54.7%; scan shift through all 24 chains of the ECO's netlist; the four-state reset simulation on the patched RTL.
On Release 1.1's top and the lane the figures are those of the run record "Release 1.1".

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.1 top
     - Release 1.2 top (ECO 1)
   * - setup, slow, func (ns)
     - +0.337
     - +0.290
   * - hold, fast, func (ns)
     - +0.114
     - +0.114
   * - cells added, removed, moved
     - \-
     - 0, 0, 0
   * - power at the workload (mW)
     - 169.52
     - 169.52
   * - testbench runs
     - eleven
     - twelve (``counter_clear`` added)

Wall time
---------

.. list-table::
   :header-rows: 1

   * - step
     - wall time (s)
   * - build from an empty folder: both levels, the ECO, corner parasitics, views, hand-off, pictures
     - 940
   * - lane sign-off, release bars
     - 800
   * - Release 1.1's top and the ECO's top, release bars, side by side
     - 2,334 and 2,643
   * - project checks on both tops, beside the sign-off
     - 1,828 and 1,850
   * - timing correlation
     - 17
   * - in all
     - 4,400

Not run or open
---------------

- The kit's extra rules are not part of the release run; they ran on their own on the same GDS, as above.
- The ECO's own open items are listed in its run record ("ECO 1", Not run or open).
- No constraint file covers scan capture, and one control mutant survives at each level (testbench note).
- The register port's read path is the ECO top's worst setup path at +0.290 ns and still crosses the die.
- The four taps on the inner collector bars can only be reached from above (integration notes, Supply).
