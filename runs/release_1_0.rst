Release 1.0
===========

Release 1.0 is commit 5b7af36.
We cloned it fresh and ran ``make signoff RELEASE=1 THREADS=10`` with an empty build folder: both levels to filled GDS and the hand-off views, the sign-off with its release bars on the lane and then the top, and the project's checks beside them.
The release bars allow nothing on the pending list, and ``signoff/pending`` is empty.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS arc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mekong_arc: 31 passed; not applicable: frozen, rebuilt, faults

Both runs compared their figures with ``runs/signoff.csv``, which the second rebuild of the run record "Rebuild and sign-off from a clean checkout" wrote, and every figure matched it (``record`` passed at both levels).
The layout came out exactly as in that rebuild: the final DEF of each level, every timing view, netlist, SPEF and SDC have the same SHA-256 sums.
Only the GDS files differ from that rebuild's, since they are now written without dates; a lane GDS streamed again from the rebuild's DEF gave the release's file byte for byte (``9fabfd78...``).

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup, slow, func (ns)
     - +0.712
     - +0.337
   * - hold, fast, func (ns)
     - +0.058
     - +0.114
   * - power at the workload (mW)
     - 40.21
     - 169.52
   * - static IR, worse rail, at the workload
     - 0.101% (VDD)
     - 0.205% (VDD)
   * - DRC with the density rules, LVS
     - clean, clean
     - clean (TopMetal2 65.85% of the die), clean
   * - outline (um2)
     - 2,060,006 (goal at most 2,060,100)
     - 10,469,000 (goal at most 10,470,000)

Hand-off
--------

``make handoff`` wrote these files from the release build, and ``make handoff`` checks that each GDS is the file that the sign-off read.
The sums of the GDS in the sign-off's reports (``inputs`` in each level's ``report.json``) are the same as here.

.. code-block:: text

   78ebfb2d8ba728727ecfbfe7ce4f0d01bd7a7cf1ad3c1a54744fd099ad9277ee       234410 ./arc_lane/arc_lane.lef
   34823195e1610371f294be09030eb5f5c0e71af32f524cc0667ab334cb563c73      2356980 ./arc_lane/arc_lane_fast.lib
   76698ac53008ba5d8505170c26f8ff283badfb2e65e35baeee4a924ce61c98f3       246915 ./arc_lane/arc_lane_func.sdc
   740054d1687468e0be00fb8feded462d09b1476c5141ebc077c8dab776aa104a       246926 ./arc_lane/arc_lane_shift.sdc
   f86d973c63914fb967c87209353641b6b6eb458f34a3c01c0578e980066421e7      2350925 ./arc_lane/arc_lane_slow.lib
   61d9d2f5f735ed34c12f325922c736e957379be8e05fc176116ef9c5623e7d1f      2357741 ./arc_lane/arc_lane_typ.lib
   9fabfd78380c7c55afe90de4f3562d466f9b5145b44721d267802290fc77fa88     46797160 ./arc_lane/final.gds
   5ab918a9b3d096a60da606d25df5e83f66a806fa4aeef338201dd01813e0ace9      7441231 ./arc_lane/final.v
   bb38e8095f94f3dfdf11dbcba8a2f040350ef54daaa2067269dad3f036f7ba4a     46803286 ./arc_lane/final_fast.spef
   bb38e8095f94f3dfdf11dbcba8a2f040350ef54daaa2067269dad3f036f7ba4a     46803286 ./arc_lane/final_slow.spef
   bb38e8095f94f3dfdf11dbcba8a2f040350ef54daaa2067269dad3f036f7ba4a     46803286 ./arc_lane/final_typ.spef
   9305a8fff79fbb2b3dea579de1d9f0173de8f4bee86460e2161c3faa0bd034a4     82805866 ./mekong_arc/final.gds
   4220849475ba61431a3e3c024cbe33d7e5d12ac5b880e4df86c541eea9fe274e      5963266 ./mekong_arc/final.v
   869ade8b8e356980af1b53deafd9943ea1c42bb793ab2c1ee9e7150fdeb407f7     22902141 ./mekong_arc/final_fast.spef
   869ade8b8e356980af1b53deafd9943ea1c42bb793ab2c1ee9e7150fdeb407f7     22902141 ./mekong_arc/final_slow.spef
   869ade8b8e356980af1b53deafd9943ea1c42bb793ab2c1ee9e7150fdeb407f7     22902141 ./mekong_arc/final_typ.spef
   5d57e56c79a0a03c8426991e8326e9e60d1c01d4f93822987b519fecf1d21bf0       293607 ./mekong_arc/mekong_arc.lef
   39f54824c7e6744dad174d005573cc9f666e191b1c150c02fdb6e93df03d9d4e      2259408 ./mekong_arc/mekong_arc_fast.lib
   d12c70446e4a0ad9520ed4f820f0086590e9b7dbeeb85999c20688f5500e97df       294895 ./mekong_arc/mekong_arc_func.sdc
   627edf63537304a1e7f5fef941385582d2c8614aa9ee1ac80879881e246c790e       295422 ./mekong_arc/mekong_arc_shift.sdc
   67589cb238d1ce69af3b844730126f108e8c082c47d6c30301f1e8a065442111      2246778 ./mekong_arc/mekong_arc_slow.lib
   2df1b85eefe683e1fd5408f250c9fae540d500faf3d97e4912e5ef69c4172816      2260690 ./mekong_arc/mekong_arc_typ.lib

Project checks
--------------

Every project check passed on the release build, with the same figures as the second rebuild: flat timing func +0.442 ns setup (slow) and +0.058 ns hold (fast) over all endpoints, shift met; IR from the ten taps at 1.25 times the floorplan's estimate of the peak 0.557% (VDD) and 0.578% (VSS); TopMetal2 closest wide pair 5.0 um; the stricter antenna deck 0 markers; spares 2.16% (lane, 116 um) and 1.64% (top, 140 um); decap 60.0% and 54.7%; lane utilization 51.7% at the start and 54.6% final; the lane's port registers within 0.083 ns of the mean clock arrival; scan shift through all 24 chains and the four-state reset simulation.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - step
     - wall time (s)
   * - build from an empty folder: both levels to filled GDS, views, hand-off, pictures
     - 815
   * - lane sign-off, release bars
     - 667
   * - top sign-off, release bars
     - 2,656
   * - project checks, beside the sign-off
     - 2,011
   * - in all
     - 4,138

Not run or open
---------------

- The kit's extra DRC rules are left out of a release over 10,000 cells, at both levels. They passed on the lane's GDS on their own (0 markers, run record "Rebuild and sign-off from a clean checkout"). On the top's GDS, whose shapes are the release's, they fail with 439,949 markers in 8 rules: fill tiles under the kit's minimum filler widths and the 40 um collector bars without slits (run record "Rebuild and sign-off from a clean checkout"). These stay open.
- No constraint file covers scan capture (``scan_en`` at 0 with ``test_mode`` at 1).
- One control mutant survives at each level; the testbench note gives why neither can be caught.
- The register port's read path is the top's worst setup path and still crosses the die (run record "Rebuild and sign-off from a clean checkout", Open).
