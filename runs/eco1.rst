ECO 1: one write clears all five error counters
===============================================

Writing 1 to bit 1 of ``CONTROL`` (0x020) now sets ``FRAMING_ERRORS``, ``LINE_ERRORS``, ``HISTORY_MISSES``, ``SUM_DROPS`` and ``ALIGN_ERRORS`` to zero in one pixel clock, as a write to each of them would (interface note, Registers; specification, Error counters).
The change came after the layout of Release 1.1 was handed off, so it was made as a late change is made to a handed-off block.
The RTL, testbench and model of the release stay as they are under ``rtl/``, ``tb/`` and ``model/``, and ``make`` still rebuilds Release 1.1's database.
The change is three patches in ``eco/``, which make applies to a copy in ``build/eco1/src``, and a scripted stage on Release 1.1's routed top that touches only metal.

The change
----------

``eco/rtl.patch`` adds ``clear_all = (address == 7'h08) && cfg_wdata[1]`` to ``arc_pix_regs`` and ORs it into each counter's clear, inside the existing ``state == EXECUTE && write`` term.
``eco/model.patch`` lets the model take register writes as part of the stimulus and gives ``CONTROL`` bit 1 its meaning, with four unit tests of it.
``eco/tb.patch`` adds the testbench run ``counter_clear``, the twelfth, with its case files in ``tests/cases``, which the patched model must write byte for byte as committed (``make eco1-cases``, also in CI).

The run writes bit 1 during the history misses of an armed sector while the other counters count, then bits 0 and 1 together in a gap, then bit 1 at ten phases one clock apart against the summary drops of a sector mark, then at 30 phases one clock apart against a cycle of history misses, a framing error and a broken line (each phase twice, so that the drift between the bus clock and the pixel clock skips no pixel clock), then bit 1 followed by a write to ``SUM_DROPS``, and ``HISTORY_MISSES`` alone.
The case runs 24,038 pixel clocks, and the twelve runs take 1.45 s of simulation together.
After each group the five counters are read back and must lie between the counts that are certain and those that are possible, given the pixel edges at which each access started and ended.

.. list-table::
   :header-rows: 1

   * - design under test
     - ``counter_clear``
     - the eleven earlier runs
   * - patched RTL
     - pass
     - pass
   * - Release 1.1's RTL
     - fail (``SUM_DROPS reads 00000018, expected 0 to 0`` after the writes at line 551, 40 mismatches)
     - pass
   * - Release 1.1's top and lane netlists, gate level, from three random starts and all ones
     - fail from every start
     - pass

The two failing rows came from scratch sign-off configurations that pointed the bench at the released RTL and, for the gate level, ``files.synth`` at the released top netlist with the lane's final netlist as its model (``--only bench`` and ``--only gatesim``). They are not part of the repository.
On the patched copy the sign-off's own draw of mutants caught 30 of 30 and 19 of 20 (control), the same as at Release 1.1; the survivor is the known reset-synchronizer mutant of the testbench note.
The draw put no mutant into the new logic, so nine were made by hand in copies of the patched RTL and run through all twelve runs. Eight are caught. One survives:

- ``ALIGN_ERRORS`` left out of the clear. That counter never counts under legal stimulus, because all four lanes take their marks from the same registers through the same pipeline, so no bench can see it.

A counter not zeroed when its own count falls in the clearing clock (``FRAMING_ERRORS``, ``LINE_ERRORS``, ``HISTORY_MISSES``, ``SUM_DROPS``) is caught by the sweeps. The framing one survived the first version of the run, which swept the clear only against the summary drops, and the sweep against framing errors was added for it. It is caught at one of the 60 sweep points, so a change of the bench's clock periods or of the bus access length could lose it.

A bench at the ports cannot tell whether a count in the clearing clock is lost or kept, since that clock lies inside the register handshake, so the bounds allow either.

Where the clear enters
----------------------

We compared the frozen synthesis, the patched synthesis and the routed netlist by function: every net whose cone ends on ``address[6:0]``, ``write``, ``state[2:0]`` and ``cfg_wdata[1:0]`` was given its truth table over those 13 register bits and matched against the clear terms.
In both syntheses each counter is cleared by one root gate, ``exec_write & (address == k)``, which drives an inverter and buffer tree to the 16 gates of the counter's D inputs.
The patched synthesis adds one shared term, ``!(address == 7'h08 && cfg_wdata[1])``, and builds each root as ``exec_write & (address == k | clear_all)``; nothing else in the clear logic differs.
In the routed netlist the roots were rebuilt and buffered by repair, and the register block is split across the die: the address decode, ``cfg_wdata`` and the line and miss counters lie on the west edge, the framing, drop and align counters on the east edge, 3.4 mm away.
The ECO ORs ``clear_all`` into each root's address term (pin B), as the patched synthesis does, which keeps the six roots (drop has two), their trees and the 80 counter gates as they are.
The comparison was a one-off script and is not part of the repository; the stage names the nets it found, and the equivalence proof below covers the result.

.. list-table::
   :header-rows: 1

   * - counter
     - root gate
     - address term on pin B
     - place (um)
   * - framing (0x028)
     - ``remap7179``, nand2b_1
     - ``_02689_`` (address is 0x0a)
     - 3,499, 1,448
   * - line (0x02C)
     - ``_08130_``, or2_1
     - ``net10473`` (address is not 0x0b)
     - 114, 1,478
   * - miss (0x030)
     - ``remap8406``, nor2_1
     - ``net10468`` (address is not 0x0c)
     - 116, 1,436
   * - drop (0x034)
     - ``_08188_``, ``_08200_``, nor2_1
     - ``net10756`` (address is not 0x0d)
     - 3,480, 1,523
   * - align (0x038)
     - ``_08294_``, or2_1
     - ``net10475`` (address is not 0x0e)
     - 3,518, 1,436

Cells used
----------

Every spare group holds the same six gates (nand2_2, nor2_2, inv_2, mux2_1, a21oi_1, o21ai_1) and two tie cells, and the change needed no other type.
``clear_all`` is built once at the west decode and carried east through three spare inverters in the channel between lanes 1 and 2. The east roots take the inverted copy, which saves a fourth inverter. For each cell the stage takes the nearest group that still has a free cell of that type.

.. list-table::
   :header-rows: 1

   * - function
     - spare
     - type
     - group
     - from the logic it serves (um)
   * - ``!(address == 0x08)`` from two partial decodes
     - ``spare_23_0``
     - nand2_2
     - 23
     - 78.6 (``_07164_``)
   * - ``!cfg_wdata[1]``
     - ``spare_5_2``
     - inv_2
     - 5
     - 42.8 (``rebuffer1364``)
   * - ``clear_all``
     - ``spare_23_1``
     - nor2_2
     - 23
     - 2.9
   * - miss root's term gated
     - ``spare_32_3``
     - mux2_1
     - 32
     - 53.2
   * - line root's term gated
     - ``spare_23_3``
     - mux2_1
     - 23
     - 133.1 (group 32's only mux serves miss)
   * - crossing, x = 300 um
     - ``spare_20_2``
     - inv_2
     - 20
     - 10.4
   * - crossing, x = 1,100 um
     - ``spare_7_2``
     - inv_2
     - 7
     - 33.6
   * - crossing, x = 2,200 um
     - ``spare_4_2``
     - inv_2
     - 4
     - 3.3
   * - framing root's term ORed
     - ``spare_43_0``
     - nand2_2
     - 43
     - 77.6
   * - align root's term gated
     - ``spare_8_3``
     - mux2_1
     - 8
     - 70.0
   * - drop roots' term gated
     - ``spare_43_3``
     - mux2_1
     - 43
     - 105.0

The stage unties the inputs of these 11 spares from their tie cells, connects them, moves pin B of the six roots to the new nets, and removes the wires of the 28 nets whose connections changed before routing them again (eleven new nets, nine that gained or lost a pin, eight tie nets).
No cell was added, moved, resized or removed, and the filler and decap cells stayed in place. The router mends antennas with metal bridges alone, since a diode would be a new cell.
Fill and slits are then drawn again for the GDS.

Timing
------

The first layouts missed setup into ``align_count`` by up to 1.3 ns: the crossing's segments carried 0.15 to 0.29 pF, mostly coupling to the channel's other wires, through the spares' x2 inverters.
Its four nets are now routed with five times the usual spacing, which took them to 0.09 to 0.17 pF.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - setup into ``align_count``, slow, flow (ns)
   * - 1
     - ``clear_all`` from a spare mux fed by the late copy of ``cfg_wdata[1]``, four inverters across, NOR2 into the east roots
     - -1.302 (failed)
   * - 2
     - ``cfg_wdata[1]`` from the lanes' earlier copy through a spare inverter, ``clear_all`` from a NOR2
     - -0.886 (failed)
   * - 3
     - the east roots on the inverted crossing, three inverters, muxes at drop and align
     - -0.802 (failed)
   * - 4
     - the crossing's four nets at three times the usual spacing
     - +0.463 (sign-off +0.170), superseded
   * - 5
     - the same at five times the usual spacing (the stage as committed)
     - +0.650 (sign-off +0.385)
That spacing is the ECO's own choice; the sign-off holds these nets to the LEF's spacing.

.. list-table::
   :header-rows: 1

   * - counter
     - setup, slow, flow (ns)
     - setup, slow, sign-off (ns)
     - hold, fast, flow (ns)
   * - framing
     - +1.861
     - +1.638
     - +1.241
   * - line
     - +3.378
     - +2.899 (an older path into the same flops)
     - +0.986
   * - miss
     - +0.955
     - +0.652
     - +0.970
   * - drop
     - +1.784
     - +1.569
     - +1.457
   * - align
     - +0.650
     - +0.385
     - +1.384

The design's worst setup path is still the register port's read path, at +0.290 ns at the sign-off against Release 1.1's +0.337 ns.
The 0.047 ns it lost is taken to come from the load that the ECO adds to the two partial decodes ``_02687_`` and ``_02677_``, which also feed the read multiplexer; this was not traced further.
Hold is unchanged at +0.114 ns.

Sign-off
--------

``signoff/mekong_arc_eco1.toml`` includes the locked ``signoff/mekong_arc_eco1.limits.toml``, reads the patched copy through ``designs/mekong_arc_eco1.json`` (twelve runs), takes the patched synthesis as ``files.synth`` and the ECO's DEF and GDS, and freezes Release 1.1's routed top (placement, base layers, pins, pin order, outline and clock tree), with goals of 0 cells added, removed and moved.

The configuration's whole run in the working build passed every check but ``record``, which had no row for the new configuration yet: 31 passed, rebuilt and faults not applicable.
A second whole run with ``--record`` wrote its figures to ``runs/signoff.csv``, and the Release 1.2 run from a fresh clone then gave ``SIGNOFF PASS mekong_arc_eco1: 32 passed; not applicable: rebuilt, faults`` (run record "Release 1.2").
``runs/mekong_arc_eco1_final.png`` shows the ECO's final layout (``make picture-eco1``); at that scale it cannot be told from Release 1.1's.

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.1 (top)
     - ECO 1
   * - cells added, removed, resized, moved
     - \-
     - 0, 0, 0, 0 (goals at most 0 pass)
   * - nets rerouted
     - \-
     - 120 (28 with new connections, the rest moved by the router)
   * - synthesized cells (``files.synth``)
     - 6,859
     - 6,866
   * - setup, slow, func (ns)
     - +0.337
     - +0.290
   * - hold, fast, func (ns)
     - +0.114
     - +0.114
   * - power at the workload (mW)
     - 169.52
     - 169.52
   * - static IR, VDD (sign-off, database)
     - 0.205%
     - 0.205%
   * - wire length (um)
     - 1,736,100
     - 1,741,800
   * - DRC with the density rules, LVS, frozen, equivalence
     - clean, clean, \-, pass
     - clean, clean, pass (placement, base layers, pins, pin order, outline, clock tree), pass against the patched synthesis

The frozen check compares the ECO's DEF with Release 1.1's routed top: no start cell moved or removed, the same cells in the same places with fill, the same pins, pin order and outline, and the same clock tree.
``rtl`` compares the ECO's netlist with the patched RTL, and ``equiv`` with the patched RTL's synthesis. The project's own equivalence job (``make eco1-equiv``) also passes, with exit 0, and fails on the released netlist, with exit 1, as its bad input.
The function checks run the twelve runs on the patched RTL (bench, coverage, mutants) and on the patched synthesis and the ECO's netlist (gatesim, from three random starts and all ones).

Project checks on the ECO's layout (``make eco1-checks``):

- flat timing on each corner's parasitics: func setup +0.148 ns at slow, hold +0.060 ns at fast between registers and memories, shift met;
- IR from the ten taps with the slits cut out: 0.598% (VDD) and 0.614% (VSS), as before, since the ECO changes no supply shape;
- TopMetal2 closest wide pair 5.0 um; the stricter antenna deck 0 markers;
- spares 1.59% of the cell area with the 11 in use counted as logic (1.5% required), all 53 groups still holding free cells, farthest flip-flop 140 um; decap 54.7%;
- scan shift through all 24 chains of the ECO's netlist, and the four-state reset simulation on the patched RTL.


Not run or open
---------------

- The kit's extra DRC rules on the ECO's GDS (``make extra-rules-eco1``, 2,726 s at two threads): ``PASS drc 3 of 3 items passed``, 0 markers counted. The deck printed the same three minimum-area markers inside the lanes' outlines as on Release 1.1's top (run record "Release 1.1", Kit's extra rules), which the sign-off does not count with the lanes as black boxes.
- The comparison that located the clears was run once, outside the repository; the stage carries its result as instance and net names of Release 1.1's routed netlist, which a rebuild repeats exactly. A different start database would need the comparison again.
- The crossing's five-times spacing is kept by the stage alone, since the sign-off holds the nets to the LEF's spacing.
- The 0.047 ns that the register port's read path lost was not traced beyond the added load on the two partial decodes.
- ``ALIGN_ERRORS`` cannot count under legal stimulus, so leaving it out of the clear is not caught by any run.
- A bench at the ports cannot tell a count in the clearing clock kept from one lost.
- The ECO stage, its views and its SDC run at four threads, fixed, where the released stages run at eight; a rebuild at the same count repeats the ECO exactly.
- The register port's read path, now +0.290 ns, still crosses the die, as in Release 1.1.
