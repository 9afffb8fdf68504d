Rebuild and sign-off from a clean checkout
=========================================

We ran ``make signoff`` on fresh clones of the repository, each with an empty build folder, at a fixed flow thread count of 8 and the sign-off at 10 threads (``make signoff THREADS=10``).
The target builds both levels to filled GDS and the hand-off views, runs the sign-off on the lane and then on the top, and runs the project's own checks beside them.
Nothing was read from an earlier build.

Findings
--------

Each finding was fixed at its cause before the next rebuild.

- **The build folder was committed as a link** to an absolute cache path, so a fresh clone could not create ``build/``. It is no longer tracked, and make creates it.
- **Global routing read a file that no stage before it wrote.** The top's global route stage places decap from the drop at the ten taps, which it reads from the IR stage's ``VDD.vsrc``. That stage was no prerequisite of routing, and every earlier build had found the file from an earlier run. The first rebuild stopped there (PSM-0089). Routing now waits for the IR stage and hashes its output.
- **Thread counts were not pinned.** The earlier stages had been run at 2, 4 and 8 threads. Synthesis and every layout stage now run at ``FLOW_THREADS`` = 8, whatever ``THREADS`` the sign-off gets.
- **GDS timestamps.** Two rebuilds of the lane gave GDS files that differed only in their library and cell dates (1,434 bytes). Both levels' GDS are now written without timestamps.
- **The lane failed the kit's density rules** once they were turned on at its level: TopMetal2 at 0.00% against the global minimum of 25% (TM2.c), since the lane draws no TopMetal2. The lane's GDS now carries TopMetal2 fill between the corridors of the top's straps, 30.1% of the lane. The first version, in strips 7.5 um wide, broke the largest fill size (TM2Fil.a1, 268 markers), so the fill is 10 um squares 3 um apart. To keep the die under the 70% global maximum with this fill, the top's straps were narrowed from 20 to 14 um (floorplan note, Power grid).
- **The top missed setup at sign-off** on the register port's read path, while the flow read +0.315 ns (below).

The rest ran as designed.
The lane's layout came out exactly as in the earlier build: its abstract and slow view had the same checksums, and every sign-off figure of the lane equals the record.

The top's worst setup path
--------------------------

The first complete rebuild (commit ee139e4) gave the top SIGNOFF FAIL on one endpoint:

.. code-block:: text

   FAIL  slack        47 of 48 items passed, 103 s
           fail setup/func/slow_1p08V_125C: -0.092612 ns (at least 0), u_pix_regs.address[6]$_DFF_PP0_/Q
           to u_pix_regs.rdata[4]$_DFF_PP0_/D; 1 of 5656 endpoints miss, by 0.09261 ns in all

This is the pixel-side read of the register port.
The held address selects through the read mux, and one net of the mux (driven by ``max_length12191``, a ``sg13g2_buf_4`` with 0.84 pF of wire) crosses the die.
Its far end saw 0.945 ns of slew, and the ``sg13g2_nor2b_1`` there took 1.60 ns.
The flow's own timing, and the project's flat timing on the same parasitics, read +0.315 ns on this path.
The difference is the wire capacitance: the sign-off raises the extraction's capacitance by 12% at the slow corner (its note: max and min RC are the nominal capacitance times 1.12 and 0.88), and the flow's extraction is nominal.
At the earlier sign-off the worst path was the ``pix_rst_n`` input at +0.190 ns, and this read path was at +0.310 ns.
The narrower straps and the pinned thread count gave another placement, in which the read path lost 0.40 ns.

We first tried to shorten the path in the floorplan.
The register port's pixel-side registers (418 instances) were held by a region in the west strip between the configuration pins of lanes 1 and 2, where the threshold words arrive.
Global placement then reached -37.6 ns: the reset net of the fenced registers was built as a chain of about 100 buffers (``u_pix_regs.cfg_read[33]`` at -18.2 ns on its reset pin), and the run was stopped there.
The region was not taken further, and it is listed below as open.

We then tried to let the ECO's own extraction raise the late capacitance, as the sign-off does at the slow corner; the routed repair stopped with RCX-0612 (no extraction had judged the nets), so that was dropped.
The ECO's routed repair now keeps 0.45 ns of setup in hand instead of 0.05 ns, which covers the 0.41 ns seen here.
It resized the crossing net's driver to ``sg13g2_buf_8`` (0.23 ns of slew at the far end) and changed 4 cells in all.
The path now reads +0.337 ns at the sign-off and is still the top's worst setup path.
No RTL was changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - record before
     - first rebuild (ee139e4)
     - second rebuild (c014bb1)
   * - lane setup, slow (ns)
     - +0.712
     - +0.712
     - +0.712
   * - lane hold, fast (ns)
     - +0.058
     - +0.058
     - +0.058
   * - lane power (mW)
     - 40.21
     - 40.21
     - 40.21
   * - lane DRC with density, LVS
     - clean (no density)
     - clean
     - clean
   * - top setup, slow (ns)
     - +0.190
     - -0.093
     - +0.337
   * - top hold, fast (ns)
     - +0.106
     - +0.114
     - +0.114
   * - top cell area (um2)
     - 258,694
     - 258,311
     - 258,345
   * - top power (mW)
     - 169.75
     - 169.52
     - 169.52
   * - top DRC with density, LVS
     - clean
     - clean (TopMetal2 65.85% of the die)
     - clean (TopMetal2 65.85% of the die)
   * - verdict, lane and top
     - PASS, PASS
     - PASS, FAIL (slack, record)
     - PASS, PASS

The second rebuild wrote ``runs/signoff.csv`` (``make signoff RECORD=1``).

Project checks
--------------

Every project check passed on the second rebuild.

.. list-table::
   :header-rows: 1

   * - check
     - lane
     - top
   * - flat timing, func (both netlists, the flow's parasitics)
     - \-
     - setup +0.442 ns at slow, hold +0.058 ns at fast, all endpoints
   * - flat timing, shift
     - \-
     - setup +15.212 ns, hold +0.058 ns
   * - IR from the ten taps at 1.25 times the floorplan's estimate of the peak (405 mW)
     - \-
     - VDD 0.557%, VSS 0.578% (limit 1.0%)
   * - TopMetal2 spacing, wide lines over 50 um
     - \-
     - closest pair 5.0 um (108 shapes)
   * - spares
     - 2.16% in 53 groups, farthest flip-flop 116 um
     - 1.64% in 53 groups, farthest flip-flop 140 um
   * - decap
     - 60.0% of the free row space
     - 54.7%
   * - utilization
     - 51.7% at the start, 54.6% final
     - \-
   * - clock (port skew and insertion)
     - port registers within 0.083 ns of the mean arrival at slow, insertion 1.763 ns (limit 2.1 ns)
     - \-
   * - stricter antenna deck
     - \-
     - 0 markers within a ratio of 220
   * - scan shift, all 24 chains, and the four-state reset simulation
     - pass
     - pass

The flat timing reads the flow's parasitics, which are nominal, so it reads the register port's path at +0.442 ns where the sign-off reads +0.337 ns.

Wall time
---------

The second rebuild took 3,875 s (65 minutes) in all, from an empty folder to the last check.

.. list-table::
   :header-rows: 1

   * - step
     - wall time (s)
   * - build: both levels to filled GDS, views, hand-off and pictures
     - 721
   * - lane sign-off
     - 666
   * - top sign-off (DRC with density took 2,482 of it)
     - 2,488
   * - project checks, beside the sign-off (the stricter antenna deck took most)
     - 1,964

The first rebuild was run three times in one clone: it stopped once at the hand-off SDC check, whose pattern matched the writer's header line, and once because a folder of an interrupted sign-off run was left in the build folder.
Stages that had finished were reused by the stage runner, which compares the content of every input.

Kit's extra DRC rules
---------------------

The sign-off leaves the kit's extra rules out at both levels (``decks.extra_rules = false``, allowed over 10,000 cells).
``make extra-rules-lane`` ran them on the first rebuild's lane GDS, whose shapes are those of every later rebuild (the files differ only in their GDS dates), with every time-out raised 20 times:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5638 s
   Number of DRC errors for maximum rule set: 0

``make extra-rules-top`` ran them on the second rebuild's top GDS, whose shapes are the release's, with the lanes as black boxes.
It failed after 3,523 s with 439,949 markers of the maximal rule set, in eight rules:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - cause
   * - M1Fil.a1 to M5Fil.a1 (filler at least 1.0 um wide)
     - 185,049, 56,346, 73,287, 67,237 and 45,034
     - the top's metal fill adds tiles of a half and a quarter of the platform's 2 x 5 um tile, and the quarter tiles are 0.5 um wide
   * - TM1Fil.a and TM2Fil.a (filler at least 5.0 um wide)
     - 7,368 and 848
     - the same halving of the 5 x 10 um tile on TopMetal1 and TopMetal2
   * - Slt.c.TM2 (TopMetal2 over 30 um wide needs a slit)
     - 4
     - the four 40 um collector bars

The main rules, which the sign-off runs, hold none of these: the filler width rules and the slit rules are in the extra set only.
The lane's own fill uses squares of 5.0, 2.5 and 1.2 um on Metal1 to Metal5 and 10 and 5 um on TopMetal1, which is why it passed.
The fixes are to drop the tiles under the kit's minimum widths from the top's fill and make up the Metal2 and Metal3 density another way, and to slit the bars or narrow them to 30 um, which moves the taps and the IR figures.
Neither was made before the release. The fill was changed after it (run record "Top: fill at the kit's filler sizes"), and the bars stay open.

Open
----

- The register port's read path is still the top's worst setup path (+0.337 ns), and its net still crosses the die. Shortening it in the floorplan, with the read registers held near the lanes' configuration pins, needs the reset tree of those registers built inside the region first.
- The top fails the kit's extra rules (filler widths and the collector bars' slits, above). The sign-off's release bars leave these rules out at this size.
- The flow extracts at nominal capacitance while the sign-off raises it by 12% at the slow corner. The ECO's setup margin covers the difference, and the project's flat timing check reads the nominal parasitics.

