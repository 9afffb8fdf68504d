Top: fill at the kit's filler sizes
===================================

The kit's extra DRC rules failed on the top's GDS with 439,949 markers (run record "Rebuild and sign-off from a clean checkout").
All but four came from the top's own metal fill, which added tiles of a half and a quarter of the platform's tiles: 0.5 um on Metal1 to Metal5, under the kit's minimum filler width of 1.0 um (M1Fil.a1 to M5Fil.a1), and 2.5 um on TopMetal1 and TopMetal2, under 5.0 um (TM1Fil.a, TM2Fil.a).
The top's fill now uses squares as the lanes' does: 5.0, 2.5 and 1.2 um on Metal1 to Metal5, and 10 and 5 um on the top metals.

We streamed the top's GDS again in a copy of the Release 1.0 build (only the GDS stage ran, from ``flow/top/gds.py`` as committed less its comment change), and ran the top's whole sign-off and ``make extra-rules-top`` on it.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2654 s
   SIGNOFF PASS mekong_arc: 31 passed; not applicable: frozen, rebuilt, faults

   FAIL  drc          3 of 4 items passed, 3537 s
           fail rule/Slt.c.TM2: 4 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (1805.04, 32.34)
           in mekong_arc, (1805.04, 77.34) in mekong_arc, (1805.04, 2821.92) in mekong_arc and 1 more

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.0
     - fill squares
   * - kit's extra rules, markers
     - 439,949 in 8 rules
     - 4 (Slt.c.TM2)
   * - die density, Metal1 to Metal5 (%)
     - 37.54, 37.67, 36.11, 46.08, 44.53
     - 37.57, 38.11, 36.44, 46.75, 45.34
   * - die density, TopMetal1 and TopMetal2 (%)
     - 39.69, 65.85
     - 40.37, 66.02
   * - top setup and hold (ns)
     - +0.337, +0.114
     - +0.337, +0.114
   * - top GDS, SHA-256
     - ``9305a8ff...``
     - ``ba26a702...``

Only the fill changed, so the database, netlists, views and parasitics are those of Release 1.0.
Release 1.0 keeps its own GDS; a build of this commit gives the new one.

Not run on the new GDS: the stricter antenna deck (fill is left floating) and a ``make signoff`` from a clean checkout.
Still open: the four 40 um TopMetal2 collector bars need slits or a width of 30 um at most (Slt.c.TM2), which moves the taps and the IR figures.
