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
