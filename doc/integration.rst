Mekong-ARC chip integration
===========================

``mekong_arc`` is delivered as one hard block of 3,610 x 2,900 um in IHP SG13G2.
It holds the four ``arc_lane`` partitions (``u_lane0`` at the north to ``u_lane3`` at the south), each with its four 512x64 memories, and the top's own logic in strips around them.
Pixels enter at the west edge and results leave at the east edge 14 pixel clocks later, and the AHB-Lite register port sits on the north edge.
The block takes its supply from ten taps on TopMetal2.
This note gives what chip integration needs to place the block and close the die around it.
Behaviour, ports and registers are in the Mekong-ARC specification and the interface note.

Release 2.6
-----------

Release 2.6 keeps the outline, pins, pin order, supply taps, port delays, both grades, the latency of 14 pixel clocks and the register map of release 2.5, and the lane's layout byte for byte; the top's layout is new from its grid stage on.

What changes for the chip:

- TopMetal2: the strip grid's two straps next to the lanes end 1 um outside the lane outlines, so no TopMetal2 of the die but the straps over the lanes' own columns lies over a lane, and the lanes' TopMetal2 fill keeps the kit's 3 um from all of it (TM2Fil.c; Routing over the block). TopMetal2 covers 65.18% of the die.
- Clocks: the top's registers are clocked at a mean of 2.098 ns at slow (Boundary timing), 4 ps earlier than in release 2.5; the lane's views are unchanged.
- Reset: the pixel reset's removal into the top's own flops in shift and capture at fast is at least +0.085 ns, now at ``u_pix_reset_west.second_stage``; its recovery at 7.69 ns is at least +0.345 ns (+0.459 ns in release 2.5).
- Power in the full-line-rate window: a lane 69.11 and 76.12 mW, the die 286.75 and 315.77 mW at 118 and 130 MHz (release 2.5: 286.71 and 315.72 mW).

Release 2.5
-----------

Release 2.5 keeps the outline, pins, pin order, supply taps, port delays, both grades, the latency of 14 pixel clocks and the register map of release 2.4, on new layouts at both levels.

What changes for the chip:

- Function, as the specification and the interface note give it: a history clear close behind a mark or a line start now acts in word order, the saturation bits of ``OFFSET_L`` change with the offsets at line 1, and a ``CONTROL`` write of bits 0 and 1 that ``hresetn`` cuts after the take takes both effects, so an access issued after such a reset can wait for the line boundary that the clear needs. A driver that reads ``OFFSET_L`` sees no change beyond these rules.
- Scan: the lane's chains hold 989 and 990 flip-flops (987 and 988 in release 2.4) and the top's 748, 748, 749 and 168 (Scan). A test controller must take the new lengths from the table.
- Clocks: the lane's timing views give the top 1.432 ns at slow, 0.923 ns at typical and 0.646 ns at fast at the lane's clock pin (1.421, 0.924 and 0.641 ns in release 2.4), and the top's registers are clocked at a mean of 2.102 ns at slow (Boundary timing), about 0.02 ns earlier than in release 2.4.
- Reset: the pixel reset's removal into the top's own flops in shift and capture at fast is at least +0.085 ns (+0.160 ns in release 2.4), at ``u_pix_regs.east_word[19]``; its recovery at 7.69 ns is at least +0.459 ns.
- Power in the full-line-rate window: a lane 69.11 and 76.12 mW, the die 286.71 and 315.72 mW at 118 and 130 MHz (release 2.4: 69.18 and 76.19 mW, 287.22 and 316.27 mW).

Release 2.4
-----------

Release 2.4 keeps the outline, pins, pin order, supply taps, port delays, both grades, the latency of 14 pixel clocks and the register map of release 2.3, on new layouts at both levels.
The function does not change.

What changes for the chip:

- The lane's clock insertion is back under its budget: the latest register at 1.606 ns at slow and 0.711 ns at fast (2.010 and 0.854 ns in release 2.3), and the lane's timing views give the top 1.421 ns at slow, 0.924 ns at typical and 0.641 ns at fast at the lane's clock pin (1.777, 1.133 and 0.769 ns in release 2.3, 1.568 ns at slow in release 2.2).
- The top's tree is balanced to that figure, so the top's flops are clocked about 0.45 ns earlier than in release 2.3 (2.12 against 2.57 ns at slow). A chip that times a path into or out of the block against its clock arrival must take the new views.
- The pixel reset's recovery at 7.69 ns is at least +0.268 ns and its removal in shift and capture at fast at least +0.254 ns (+0.153 and +0.034 ns in release 2.3), with every synchronizer stage's delay cell budgeted on its own path. The strips and lanes leave reset within one pixel clock edge of each other (specification, Clocks and resets).
- Power in the full-line-rate window: a lane 69.18 and 76.19 mW, the die 287.22 and 316.27 mW at 118 and 130 MHz (release 2.3: 68.60 and 75.55 mW, 285.52 and 314.40 mW). The 130 MHz grade stays within the 118 MHz grade's release 2.2 figures (76.4 and 317.3 mW).

Release 2.3
-----------

Release 2.3 keeps the outline, pins, pin order, supply taps, port delays, both grades, the latency of 14 pixel clocks and the register map of release 2.2, on new layouts at both levels.
It lowers the power at full line rate by clock gates and held data pins inside both levels, so no cycle at any port changes.

What changes for the chip:

- Power and drop are given at full line rate (the part of the workload run in which every pipeline stage holds valid traffic), not as a whole-run average: a lane 68.60 and 75.55 mW, the die 285.52 and 314.40 mW at 118 and 130 MHz. Earlier releases' figures were averages over the whole run and are not comparable. The drop budget above takes those figures in place of the estimate of twice the average.
- The lane's clock insertion is 2.010 ns at slow (1.777 ns at its pins), 0.21 ns more than in release 2.2, and the top's tree is balanced to it, so the top's flops are clocked about 0.43 ns later than in release 2.2. A chip that times a path into or out of the block against the block's clock arrival must take the new views.
- A scan-loaded lane ``slot_pointer`` is one more state that only a reset clears when test mode is left, which the rule below already covers.

Release 2.2
-----------

Release 2.2 keeps the outline, pins, pin order, supply taps, port delays, both grades, the latency of 14 pixel clocks, the register map and the lane's layout of release 2.1.
It changes one reset value in the register port, so the top's layout is new.

What changes at the block's boundary:

- ``SUM_LEVEL``, ``SUM_HEAD`` and ``SUM_POP`` get the two-cycle ERROR in the first ``hclk`` cycle after ``hresetn`` rises, with or without ``pix_rst_n``, and after ``hresetn`` alone they answer from the second cycle. Release 2.1 answered them with OKAY in that cycle, from a read side that a held ``pix_rst_n`` could still keep in reset. A driver waits one idle cycle after ``hresetn`` before reading them.
- With both resets, every register's reply in each cycle after the release is given exactly (specification, Both resets). Released together, pixel-domain and FIFO registers are refused up to the third cycle and answered from the fourth; each cycle that ``pix_rst_n`` stays low after ``hresetn`` adds one.
- ``test_mode`` and ``scan_en`` change only while both resets are asserted, and both stay asserted for 40 ns after ``test_mode`` falls (Scan capture).

Release 2.1
-----------

Release 2.1 keeps the outline, pins, pin order, supply taps, port delays, both grades, the latency of 14 pixel clocks and the register map of release 2.0, on new layouts at both levels.
It changes what the block does at resets, adds the scan capture mode, and registers every lane output (specification, Reset-domain crossings and Scan capture).

What changes at the block's boundary:

- ``SUM_DROPS`` counts each dropped summary one pixel clock later than before; the number counted is unchanged.
- ``SUM_LEVEL``, ``SUM_HEAD`` and ``SUM_POP`` get the two-cycle ERROR response while the FIFO's read side is in reset after a pixel reset, up to the address phase that ends at the third ``hclk`` edge after ``pix_rst_n`` rises. Before, they answered OKAY with 0. A read in whose data phase ``pix_rst_n`` asserts still returns an undefined word with OKAY, so software should not trust a FIFO read that overlaps a pixel reset.
- A pixel-domain access after ``pix_rst_n`` rises gets ERROR for at most 4 ``hclk`` cycles (3 before), because the port reads the pixel domain's state through one more flop.
- A pixel-domain read that ``pix_rst_n`` meets in its last wait state or later completes with OKAY and the register's word, and one that it meets earlier ends with the two-cycle ERROR. A pixel-domain write that ``hresetn`` cuts either takes effect with its own address and data or not at all.
- A capture SDC for each level joins the hand-off, and the chip's test controller must keep the capture rules below (Scan capture).
- The lane's timing views hold no arc from an input to an output, since ``cfg_busy`` now leaves a flop.

Release 2.0
-----------

Release 2.0 adds a 130 MHz grade to the 118 MHz one, on one layout at each level.
The grades differ only in the pixel clock (8.47 ns with 0.255 ns of setup uncertainty, or 7.69 ns with 0.231 ns), and the die integrates either with the same GDS, netlists, abstracts and timing views.
The function is release 1.2's (``CONTROL`` bit 1 is now part of the RTL), and the outline, pins, pin order, supply taps and port delays in nanoseconds are as before.
The layout itself is new: both levels were rebuilt from RTL that was changed for the faster clock (specification, Speed grades).

What changes at the block's boundary:

- Constraints come in one plain SDC for each grade in functional mode and one for shift mode, which runs at 40 ns in both grades (Hand-off views).
- The register port keeps its wait states: a pixel-domain read still takes 9 to 10 ``hclk`` wait states at 118 MHz and 8 to 9 at 130 MHz, and ``SUM_HEAD`` and ``SUM_POP`` keep zero wait states (interface note, Access timing).
- ``SUM_HEAD`` shows a new summary 4 ``hclk`` cycles after the pixel side writes it, one more than before, while ``SUM_LEVEL`` still counts it after 3. A reader that reads ``SUM_LEVEL`` first, as the interface note describes, sees no change.
- ``hrdata`` leaves ``hclk`` flip-flops only, so every output of the port is an ordinary ``hclk`` output.
- The pixel reset has one synchronizer for each strip and each lane, with their first stages at the ``pix_rst_n`` pin (Clocks and resets).

Release 1.2
-----------

Release 1.2 adds one register function: writing 1 to bit 1 of ``CONTROL`` (0x020) sets the five error counters (0x028 to 0x038) to zero in one pixel clock, as a write to each of them would (interface note, Registers and Outcomes where requests meet).
Bit 0 keeps its meaning, and ``CONTROL`` still reads as 0.
The change was made in metal alone on Release 1.1's routed top, from 11 of its spare cells (run record "ECO 1"), so the top's outline, pins, pin order, placement, clock tree and every layer below Metal1 are those of Release 1.1, and so are the lane's views.
The die's own software and verification take the new bit from the interface note; nothing else at the block's boundary changed.

.. list-table::
   :header-rows: 1

   * - view
     - lane
     - top
   * - GDS, netlist, parasitics
     - as Release 1.1 (same sums)
     - new: the ECO's routing, fill and slits; 11 spares in use
   * - abstract
     - as Release 1.1
     - as Release 1.1 (same sum)
   * - Liberty, plain SDC
     - as Release 1.1
     - new: timed on the ECO's layout

Hand-off views
--------------

``make handoff`` gathers the views of the current release into ``build/handoff/arc_lane`` and ``build/handoff/mekong_arc``, each from its level's final database. At release 1.2's commit the top's came from the ECO's database.

.. list-table::
   :header-rows: 1

   * - view
     - lane (``arc_lane``)
     - top (``mekong_arc``)
   * - filled GDS
     - ``final.gds``
     - ``final.gds``, with the lanes' and the memories' GDS inside
   * - netlist
     - ``final.v``
     - ``final.v``, with the lanes as instances of ``arc_lane``
   * - abstract
     - ``arc_lane.lef``
     - ``mekong_arc.lef``
   * - Liberty
     - ``arc_lane_slow.lib``, ``arc_lane_typ.lib``, ``arc_lane_fast.lib``
     - ``mekong_arc_slow.lib``, ``mekong_arc_typ.lib``, ``mekong_arc_fast.lib``
   * - parasitics
     - ``final_slow.spef``, ``final_typ.spef``, ``final_fast.spef``
     - the same three names
   * - constraints
     - ``arc_lane_func_118mhz.sdc``, ``arc_lane_func_130mhz.sdc``, ``arc_lane_shift.sdc``, ``arc_lane_capture.sdc``
     - ``mekong_arc_func_118mhz.sdc``, ``mekong_arc_func_130mhz.sdc``, ``mekong_arc_shift.sdc``, ``mekong_arc_capture.sdc``

``build/handoff/manifest.txt`` lists every file of both folders with its SHA-256 sum and its size in bytes.

- Each GDS is copied unchanged from the file that the sign-off reads, and ``make handoff`` fails if the copy differs. The sign-off report of each level lists the sums of the GDS it read, so the manifest shows whether a hand-off is the signed-off layout.
- The Liberty corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). The views are written without input drivers, because a view would count the driver into every arc. Each view is timed with its own corner's parasitics, and the top's views with each corner's lane view.
- The kit's extraction rules hold one nominal model. As in the sign-off, each level is extracted once and the corners scale its capacitance: 1.12 times in ``final_slow.spef``, 1.0 in ``final_typ.spef`` and 0.88 in ``final_fast.spef`` (the ``*C_UNIT`` line), with resistance unchanged. The files are ready to read as they are, one a corner.
- The files come from the same extractor, rules and resistances as the sign-off's own, so timing on them reads as the sign-off does (see the run record "Extraction correlation").
- The lane's views that the top's layout flow reads (``build/arc_lane/views/``) and the corner views that the top's sign-off and the hand-off read (``build/arc_lane/corner_views/``) are both timed on these corner files.
- The SDC files are plain SDC written from the final database, one for each grade in functional mode and one each for shift and capture, which run at 40 ns in both grades, with the port delays resolved to reference pins (see Boundary timing). They call no procedure and read no environment variable. The timing views and parasitics serve both grades, since they do not depend on the period.
- Both netlists carry the scan flip-flops and chains, which are swapped in and stitched during layout, so test generation starts from the netlists and not from the RTL.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - item
     - lane
     - top
   * - outline
     - 3,302.88 x 623.70 um
     - 3,610 x 2,900 um
   * - core
     - 3,298.08 x 616.14 um
     - 3,589.92 x 2,876.58 um
   * - signal routing
     - Metal1 to Metal5
     - Metal2 to TopMetal1
   * - supply
     - TopMetal1 pins, 43 a rail, 4 um wide over the core height
     - TopMetal2 straps and bars, ten 40 um taps
   * - obstruction in the LEF
     - Metal1 to TopMetal1, whole outline
     - Metal1 to TopMetal2, whole outline

The lanes are placed in R0 at x = 153.60 um, with lower edges at y = 2,126.30, 1,462.60, 798.90 and 135.20 um (top floorplan note, Floorplan section).
TopMetal2 carries no signal at either level, and the top's sign-off finds no signal net above TopMetal1.

Pins
^^^^

Positions are pin centres from the top's final DEF, in um from the lower left corner of the outline.
Signal pins lie on the outline, 0.72 x 0.20 um on Metal3 at the west and east edges and 0.20 x 0.72 um on Metal4 at the north edge.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - span (um)
   * - ``pix_data_0``
     - west
     - Metal3
     - y 2,459.10 to 2,524.62
   * - ``pix_data_1``
     - west
     - Metal3
     - y 1,789.62 to 1,861.02
   * - ``pix_data_2``
     - west
     - Metal3
     - y 1,132.74 to 1,199.10
   * - ``pix_data_3``
     - west
     - Metal3
     - y 469.98 to 535.50
   * - ``pix_clk``, ``pix_line``, ``pix_rst_n``, ``pix_sector``, ``pix_valid``
     - west
     - Metal3
     - y 1,458.66 to 1,462.02
   * - ``scan_in[19:0]``
     - west
     - Metal3
     - beside each lane (see Scan)
   * - ``scan_in[23:20]``, ``test_mode``, ``scan_en``
     - west
     - Metal3
     - y 2,750.58 to 2,775.78
   * - ``res_data_0``
     - east
     - Metal3
     - y 2,380.14 to 2,450.70
   * - ``res_data_1``
     - east
     - Metal3
     - y 1,679.58 to 1,789.62
   * - ``res_data_2``
     - east
     - Metal3
     - y 1,063.86 to 1,143.66
   * - ``res_data_3``
     - east
     - Metal3
     - y 397.74 to 478.38
   * - ``res_line``, ``res_sector``, ``res_valid``
     - east
     - Metal3
     - y 1,460.34 to 1,462.02
   * - ``scan_out[19:0]``
     - east
     - Metal3
     - beside each lane (see Scan)
   * - ``scan_out[23:20]``
     - east
     - Metal3
     - y 2,750.58 to 2,753.10
   * - ``hclk``, ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``, ``hrdata``, ``hreadyout``, ``hresp``
     - north
     - Metal4
     - x 1,105.44 to 2,501.28 (``hclk`` at 1,772.64)
   * - ``VDD``, ``VSS``
     - north and south
     - TopMetal2
     - the ten taps (see Supply)

Routing over the block
^^^^^^^^^^^^^^^^^^^^^^

Nothing of the die may be routed over the block, on TopMetal2 or below.

- The top's LEF obstructs every layer from Metal1 to TopMetal2 over the whole outline, and the kit has no routing layer above TopMetal2.
- TopMetal2 over the die carries the top's straps, one over each of the die's 94 supply columns (the lanes' 86 and the strip grid's 8), its four bars, and fill. Over a lane only the straps of the lane's own columns lie; each lane's GDS holds TopMetal2 fill between their corridors, from 3 um inside its outline, which the lane's LEF does not show, so a lane is only placed by the top's flow, and every other TopMetal2 shape of the die keeps outside the outline (the strip grid's straps next to the lanes end 1 um outside it). The top's sign-off measured TopMetal2 at 65.18% of the die, against the kit's maximum of 70%.
- Metal1 to TopMetal1 are filled in the free area to the kit's global minimum, and the block's DRC and density were signed off on the block alone (figures under Sign-off checklist).

Metal and Activ fill stop 2 um inside the outline, and the signal pins sit on it.
The abstract asks for no halo outside the outline, so the die keeps its own shapes at the kit's spacing from the outline and the pins.

Supply
------

The lanes bring VDD and VSS as TopMetal1 pins in pairs 14 um apart, at a pitch of 75.6 um.
The top runs a TopMetal2 strap north to south over each of these 86 columns, and over the strip grid's 8 columns on the same pattern, and joins each to its TopMetal1 with TopVia2 arrays, so each lane is fed from directly above.
The straps end on two 40 um TopMetal2 bars along each of the north and south edges, 5 um apart, from x = 11.08 to 3,599.00 um.
At the north the VDD bar is the outer one, at the south the VSS bar.
The top floorplan note derives the grid in its Power grid section.
The straps are 14 um wide, and each lane carries TopMetal2 fill between their corridors.

The kit allows TopMetal2 wider than 30 um only with slits, so each 40 um bar carries two rows of slits along its length (TopMetal2 slit layer, 134/24), centred at 13.33 and 26.67 um from the bar's south edge.
A slit is 3 um wide and at most 18 um long, with 6 um of metal between slits, and keeps 2 um from the bar's ends and from the TopVia2 arrays.
The slits take 10.07% of each bar, 1,520 slits in all, and the middle 10.3 um of every bar, with the taps' centres and labels, has none.
They are drawn in the GDS alone, so the DEF and the abstract show the bars whole.
A pad or bump opened over a tap must leave no slit under its opening and carry the kit's pad layer, which takes it out of the slit rule.

The taps are the pins of the ``VDD`` and ``VSS`` ports, five a rail, each a 40 um square on its bar.
Currents are those of the top's sign-off in the second rebuild (run record "Rebuild and sign-off from a clean checkout"), summed over the grid segments that leave each tap in the run's current files.
That run draws the workload testbench's power, 169.5 mW with each lane at 40.2 mW, so each rail carries 141.2 mA in all.

.. list-table::
   :header-rows: 1

   * - rail
     - edge, bar
     - x (um)
     - y (um)
     - width (um)
     - current (mA)
     - at 1.25 times (mA)
   * - VDD
     - north, outer
     - 361.00
     - 2,866.92
     - 40
     - 21.2
     - 26.5
   * - VDD
     - south, inner
     - 1,083.00
     - 77.34
     - 40
     - 36.7
     - 45.9
   * - VDD
     - north, outer
     - 1,805.00
     - 2,866.92
     - 40
     - 26.1
     - 32.6
   * - VDD
     - south, inner
     - 2,527.00
     - 77.34
     - 40
     - 35.6
     - 44.6
   * - VDD
     - north, outer
     - 3,249.00
     - 2,866.92
     - 40
     - 21.6
     - 27.0
   * - VSS
     - south, outer
     - 361.00
     - 32.34
     - 40
     - 19.9
     - 24.8
   * - VSS
     - north, inner
     - 1,083.00
     - 2,821.92
     - 40
     - 38.1
     - 47.6
   * - VSS
     - south, outer
     - 1,805.00
     - 32.34
     - 40
     - 24.7
     - 30.9
   * - VSS
     - north, inner
     - 2,527.00
     - 2,821.92
     - 40
     - 38.8
     - 48.5
   * - VSS
     - south, outer
     - 3,249.00
     - 32.34
     - 40
     - 19.7
     - 24.7

At full line rate the die draws 314.40 mW at 130 MHz (release 2.3 release run), 0.262 A a rail and 0.327 A at 1.25 times, so the tap currents scale by that against the table.

Reaching the taps
^^^^^^^^^^^^^^^^^

The taps are meant to be reached from above, by the die's supply bumps or pads landing on TopMetal2 through the passivation, and the sign-off's IR analysis takes each tap as an ideal source.
No TopMetal2 route from outside the outline reaches all ten.
The four taps on the inner bars (VSS at the north, VDD at the south) lie behind the other rail's outer bar, which runs the whole core width, and the band between the north bar and the outline holds TopMetal2 fill.
The south VSS taps on the outer bar end 12.34 um inside the outline with no fill in that band, so only they could be joined from the side.
How the die feeds every tap must therefore be settled in the die's supply plan before the block is placed.

Drop budget
^^^^^^^^^^^

Every rail must stay within 2% of 1.2 V (24 mV) at 1.25 times the peak workload power, and the drops of the lane, the top and the die's grid add.
The peak is the full-line-rate part of the workload run, the window that each sign-off's power check reads (release 2.3 record, The power window).
Each level's sign-off solves its own grid statically at that power, the lane from ideal supplies at its 43 pins of each rail and the top from ideal supplies at its ten taps.
The figures below are the sign-off's drops at the 130 MHz grade, whose power is the larger, on release 2.3's layouts.
A static drop scales with the current, so we scale the sum by 1.25.

.. list-table::
   :header-rows: 1

   * - level
     - power in the window (mW)
     - VDD (%)
     - VDD (mV)
     - VSS (%)
   * - lane
     - 75.55
     - 0.194
     - 2.32
     - 0.079
   * - top, lanes at their own run's power
     - 314.40
     - 0.378
     - 4.53
     - 0.337
   * - sum at 1.25 times
     -
     - 0.714
     - 8.56
     - 0.520
   * - left for the die's grid
     -
     - 1.286
     - 15.44
     - 1.480

Release 2.2's layouts drew 84.23 mW a lane and 349.41 mW on the die in the same window, with drops of 0.081% and 0.408% on VDD, 0.611% summed at 1.25 times.
The lane's drop rose in release 2.3 although its power fell, since its worst point now lies in the logic under the centre gap (the slot read multiplexers and the rotation), not at a clock leaf near the west edge.
The project's own check from the ten taps, with the collector bars' slits cut out, takes the die at 1.25 times release 2.2's window power at 130 MHz (436.8 mW), which release 2.3 stays under, and reads the top at 0.583% on VDD and 0.571% on VSS.
Up to release 2.2 these figures rested on an estimate of the peak of about twice the whole-run average.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
     - drives
   * - ``pix_clk``, 118 MHz grade
     - 8.47 ns
     - 0.255 ns
     - 0.05 ns
     - lanes, band split, sequencer, result merge, summaries, FIFO write side
   * - ``pix_clk``, 130 MHz grade
     - 7.69 ns
     - 0.231 ns
     - 0.05 ns
     - the same
   * - ``hclk``
     - 10.0 ns (100 MHz)
     - 0.30 ns
     - 0.05 ns
     - register port, FIFO read side
   * - both, shift and capture
     - 40.0 ns
     - 1.2 ns
     - 0.05 ns
     - scan chains, and in capture one domain per cycle

``pix_clk`` and ``hclk`` are asynchronous to each other, and the block holds no generated clock.
Every crossing is inside the block, through two-flop synchronizers, Gray-coded FIFO pointers or data held by the handshake (specification, Clocks and resets section).
Timing carries 5% early and late derates.

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - release
     - shortest low pulse
   * - ``pix_rst_n``
     - asynchronous, at any time
     - asynchronous at the port, synchronized inside by one ``arc_reset_sync`` for each strip and lane, with their first stages at the pin (2 pixel clocks)
     - 40 ns
   * - ``hresetn``
     - at any time
     - synchronously to ``hclk``, as AHB-Lite requires
     - 40 ns

The shortest pulses come from the specification's Clocks and resets section (4 ``hclk`` cycles, 5 pixel clocks).
``pix_rst_n`` is bounded to one pixel period from the port to the pixel-clock synchronizers and to one ``hclk`` period to the ``hclk`` ones, and takes no removal check in functional mode. ``hresetn`` is bounded to one pixel period to the synchronizer that releases the FIFO's write side in the pixel clock, whose flops stand at the ``hresetn`` pin.
``hresetn`` resets the register port directly, so its release is timed as an ordinary input of ``hclk`` (Boundary timing), and it also empties both sides of the summary FIFO.
A reset of one domain alone is allowed, with the outcome given in the specification.

.. list-table::
   :header-rows: 1

   * - control
     - functional
     - shift
     - capture
   * - ``test_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``scan_in[23:0]``
     - 0
     - chain data
     - any

``test_mode`` bypasses the reset synchronizers, and ``scan_en`` selects the scan input of every scan flip-flop and enables every clock gate.
In shift and capture modes the port resets therefore reach the flip-flops directly and are timed as inputs of their clock (Scan capture).

Scan
----

The block has 24 mux-D scan chains.
Chain ``5L+c`` is chain ``c`` of lane ``L`` and runs through the lane from ``scan_in[5L+c]`` to ``scan_out[5L+c]``, and chains 20 to 23 are the top's own.
No chain mixes clocks, and none ends on a synchronizer's first stage.
Lengths come from the chain lists that the stitch writes at each level, and agree with the final netlists.
Pin positions are y in um on the west (in) and east (out) edges.

.. list-table::
   :header-rows: 1

   * - chain
     - in
     - out
     - y in
     - y out
     - clock
     - flip-flops
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 2,447.34
     - 2,496.90
     - ``pix_clk``
     - 989
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 2,446.50
     - 2,497.74
     - ``pix_clk``
     - 989
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 2,445.66
     - 2,496.06
     - ``pix_clk``
     - 990
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 2,444.82
     - 2,498.58
     - ``pix_clk``
     - 990
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 2,359.14
     - 2,499.42
     - ``pix_clk``
     - 990
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 1,783.74
     - 1,833.30
     - ``pix_clk``
     - 989
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 1,782.90
     - 1,834.14
     - ``pix_clk``
     - 989
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 1,782.06
     - 1,832.46
     - ``pix_clk``
     - 990
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 1,781.22
     - 1,834.98
     - ``pix_clk``
     - 990
   * - 9
     - ``scan_in[9]``
     - ``scan_out[9]``
     - 1,695.54
     - 1,835.82
     - ``pix_clk``
     - 990
   * - 10
     - ``scan_in[10]``
     - ``scan_out[10]``
     - 1,120.14
     - 1,169.70
     - ``pix_clk``
     - 989
   * - 11
     - ``scan_in[11]``
     - ``scan_out[11]``
     - 1,119.30
     - 1,170.54
     - ``pix_clk``
     - 989
   * - 12
     - ``scan_in[12]``
     - ``scan_out[12]``
     - 1,118.46
     - 1,168.86
     - ``pix_clk``
     - 990
   * - 13
     - ``scan_in[13]``
     - ``scan_out[13]``
     - 1,117.62
     - 1,171.38
     - ``pix_clk``
     - 990
   * - 14
     - ``scan_in[14]``
     - ``scan_out[14]``
     - 1,031.94
     - 1,172.22
     - ``pix_clk``
     - 990
   * - 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - 456.54
     - 506.10
     - ``pix_clk``
     - 989
   * - 16
     - ``scan_in[16]``
     - ``scan_out[16]``
     - 455.70
     - 506.94
     - ``pix_clk``
     - 989
   * - 17
     - ``scan_in[17]``
     - ``scan_out[17]``
     - 454.86
     - 505.26
     - ``pix_clk``
     - 990
   * - 18
     - ``scan_in[18]``
     - ``scan_out[18]``
     - 454.02
     - 507.78
     - ``pix_clk``
     - 990
   * - 19
     - ``scan_in[19]``
     - ``scan_out[19]``
     - 368.34
     - 508.62
     - ``pix_clk``
     - 990
   * - 20
     - ``scan_in[20]``
     - ``scan_out[20]``
     - 2,753.10
     - 2,750.58
     - ``pix_clk``
     - 748
   * - 21
     - ``scan_in[21]``
     - ``scan_out[21]``
     - 2,752.26
     - 2,751.42
     - ``pix_clk``
     - 748
   * - 22
     - ``scan_in[22]``
     - ``scan_out[22]``
     - 2,751.42
     - 2,752.26
     - ``pix_clk``
     - 749
   * - 23
     - ``scan_in[23]``
     - ``scan_out[23]``
     - 2,753.94
     - 2,753.10
     - ``hclk``
     - 168

The shift-mode SDC runs both clocks at 40 ns, with ``scan_en`` and ``test_mode`` at 1.
The scan ports are budgeted at 40% of the period against their chain's clock, 16 ns in shift mode.

Scan capture
------------

Stuck-at patterns are captured with ``scan_en`` at 0 and ``test_mode`` at 1.
Every scan flip-flop then takes its functional input, and the reset synchronizers are bypassed, so ``pix_rst_n`` and ``hresetn`` clear the flip-flops directly in both clock domains.
The capture SDC of each level (``arc_lane_capture.sdc``, ``mekong_arc_capture.sdc``) runs both clocks at 40 ns with 1.2 ns of setup uncertainty, as in shift, and serves both grades.
At the top every port, the resets among them, is budgeted at 40% of the period (16 ns) against its clock with a minimum of 0, and the lane keeps the port budgets of its functional mode.
Paths between ``pix_clk`` and ``hclk`` keep their bound of one period (40 ns) and take no hold check.

The chip's test controller must meet these rules in every capture cycle:

- Pulse one clock domain per capture cycle, ``pix_clk`` or ``hclk``, never both. No hold check covers a path between the domains, so their launch and capture pulses must never fall in the same cycle.
- Drive ``scan_en`` low within 16 ns of the last shift edge and keep it low through the capture pulse, with ``test_mode`` high throughout. ``scan_en`` rises for the next shift only after the pulse, again within 16 ns of it.
- Keep ``pix_rst_n`` and ``hresetn`` steady during a capture pulse. A pattern that tests the clear pins asserts and releases a reset between pulses, and the release must settle within 16 ns of the last edge of the reset's own clock. The release is checked for recovery and removal against that clock, and bounded to 40 ns into the other clock with no removal check.
- Space successive pulses, of the same clock or of the other one, at least 40 ns apart.

The sign-off times capture at both levels and both grades, and its crossing search takes each bypassed reset in capture mode as an entry of its own.

After the last pattern, the test controller asserts ``pix_rst_n`` and ``hresetn`` before ``test_mode`` and ``scan_en`` fall, and keeps both asserted for at least 40 ns after ``test_mode`` falls. Scan leaves arbitrary values in the flip-flops, among them a register-port request with the port idle and unequal FIFO pointers, which the logic does not clear without a reset.

Boundary timing
---------------

The block was closed on the budgets below, and the die must meet them.
Each delay is the time spent outside the block, and the minimum of 0 ns means that hold at the pins is checked as if the outside added nothing.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - direction
     - max (ns)
     - min (ns)
     - clock
   * - ``pix_data_*``, ``pix_valid``, ``pix_line``, ``pix_sector``
     - west
     - in
     - 3.4
     - 0
     - ``pix_clk``
   * - ``res_data_*``, ``res_valid``, ``res_line``, ``res_sector``
     - east
     - out
     - 3.8
     - 0
     - ``pix_clk``
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``, ``hresetn``
     - north
     - in
     - 5.0
     - 0
     - ``hclk``
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - north
     - out
     - 5.0
     - 0
     - ``hclk``
   * - ``scan_in[22:0]``, ``scan_out[22:0]``
     - west, east
     - in, out
     - 40% of the period (3.39 at 118 MHz, 3.08 at 130 MHz)
     - 0
     - ``pix_clk``
   * - ``scan_in[23]``, ``scan_out[23]``
     - west, east
     - in, out
     - 40% of the period (4.0)
     - 0
     - ``hclk``
   * - ``pix_rst_n``
     - west
     - in
     - one pixel period (8.47 or 7.69) from the port to the pixel-clock synchronizers, 10.0 to the ``hclk`` ones, no hold or removal
     - \-
     - asynchronous

In shift and capture modes every other port takes 40% of the 40 ns period against its clock, and ``scan_en`` and ``test_mode`` are held by case analysis in each mode.

Every input is assumed driven by a ``sg13g2_buf_4`` and every output loaded with 20 fF.
The die must drive each input at least as hard as a ``sg13g2_buf_4`` at the pin and keep each output's load at 20 fF or less, which in practice means a register or a buffer close to the pins.

The delays are not taken from the clock ports.
They refer to the mean clock arrival at the block's own registers, and the written SDC carries this as a reference pin at the register nearest that mean.
The top's whole sign-off of release 2.6 measured these means:

.. list-table::
   :header-rows: 1

   * - clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``pix_clk``
     - 2.098
     - 1.392
     - 0.980
   * - ``hclk``
     - 0.722
     - 0.458
     - 0.307

A west input must therefore arrive at its pin no later than 3.4 ns after the pixel clock edge reaches the top's registers, which at the slow corner is 2.10 ns after the edge enters ``pix_clk``, so 5.50 ns after that edge.
The die balances its own tree to these arrivals, or moves the budgets by the difference, and must not let its registers at the block's edge be clocked later than these arrivals unless the path's own minimum delay covers the difference.

Sign-off checklist
------------------

Figures marked 2.2 come from release 2.2's working build (run record "Release 2.2"): *lane sign-off* and *top sign-off* are the whole runs of both grades in its ``make signoff RECORD=1``, on the layouts that the release run rebuilt byte for byte, and the make targets are the project's own checks on them. The lane's layout is release 2.1's. Figures marked 2.0 are release 2.0's, for rows that were not measured again. Unmarked rows did not change in kind and still give release 1.1's figures (run record "Release 1.1"), where that build is named.
Corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C).

.. list-table::
   :header-rows: 1
   :widths: 14 6 22 40 18

   * - item
     - level
     - limit
     - figure
     - run
   * - antennas
     - lane
     - no net over the kit's antenna rules
     - 0 nets
     - lane sign-off
   * - antennas
     - top
     - no net over the rules, and the kit's stricter deck clean with ratios up to 220
     - 0 nets, stricter deck 0 markers
     - top sign-off; ``make check-antenna-top``
   * - fill density
     - lane
     - kit's global minimum and maximum per layer, and its window rules
     - clean: Activ 36.30%, TopMetal2 30.12% (lane fill), every layer within its bounds
     - lane sign-off (DRC with the density rules)
   * - fill density
     - top
     - kit's global minimum and maximum per layer, whole die
     - clean: Activ 36.28%, GatPoly 24.90%, Metal1 to Metal5 37.90, 37.06, 36.27, 45.64 and 44.39%, TopMetal1 40.18%, TopMetal2 65.18% (maximum 70%)
     - top sign-off
   * - decap share
     - lane
     - at least 50% of the row space left free by cells
     - 2.3: 60.3%. 2.2: 60.0%
     - ``make check-decap-lane``
   * - decap share
     - top
     - at least 50% of the row space left free by cells
     - 2.3: 54.5%. 2.2: 54.9%
     - ``make check-decap-top``
   * - spare groups
     - lane
     - at least 1.5% of cell area, no flip-flop over 150 um from a group
     - 2.3: 53 groups, 2.04%, farthest flip-flop 119.2 um. 2.2: 2.13%, 116.7 um
     - ``make check-spares-lane``
   * - spare groups
     - top
     - at least 1.5% of cell area, no flip-flop over 150 um from a group
     - 2.3: 56 groups, 1.66%, farthest flip-flop 132.1 um. 2.2: 51 groups, 1.57%, 136.0 um
     - ``make check-spares-top``
   * - DRC, main rules
     - lane
     - no marker
     - 0 markers, memories checked as the kit's black boxes
     - lane sign-off
   * - DRC, main rules
     - top
     - no marker
     - 0 markers, lanes checked at their own level
     - top sign-off
   * - DRC, kit's extra rules
     - lane
     - no marker
     - 2.2: 0 markers, 7,789 s at two threads on a loaded machine, peak 7.0 GiB, on the release's lane GDS (``e7f2a53a...``, release 2.1's). 2.0: 0 markers, 6,514 s
     - ``make extra-rules-lane``
   * - DRC, kit's extra rules
     - top
     - no marker
     - 2.2: 0 markers, 4,648 s at two threads on a loaded machine, peak 9.9 GiB, on the release's top GDS (``68e81bde...``), lanes checked at their own level. 2.1: 0 markers, 3,746 s. 2.0: 0 markers, 3,617 s. Release 1.0 had 439,949 markers (filler widths and the bars without slits)
     - ``make extra-rules-top``
   * - LVS
     - lane
     - clean
     - clean
     - lane sign-off
   * - LVS
     - top
     - clean
     - clean, lanes compared at their pins
     - top sign-off
   * - static IR, final database
     - lane
     - at most 0.6% a rail
     - 2.3, at the full-line-rate power: VDD 0.194% (2.32 mV), VSS 0.079% at 75.55 mW (0.176% and 0.072% at 118 MHz, 68.60 mW). 2.2, at the whole-run average: VDD 0.056% at 45.0 mW
     - lane sign-off
   * - static IR, final database
     - top
     - at most 1.0% a rail
     - 2.3, at the full-line-rate power: VDD 0.378% (4.53 mV), VSS 0.337% at 314.40 mW; from the ten taps at 1.25 times release 2.2's full-line-rate power at 130 MHz (436.8 mW), with the bars' slits cut out: VDD 0.583%, VSS 0.571%. 2.2, at the whole-run average: VDD 0.235% at 189.2 mW; from the taps at the old estimate (446 mW): VDD 0.640%, VSS 0.681%
     - top sign-off; ``make check-ir-top``
   * - static IR, both levels
     - die
     - at most 2% a rail at 1.25 times the peak
     - 2.3, at the 130 MHz full-line-rate power: VDD 0.714%, VSS 0.520% (sum of both levels times 1.25). 2.2's layouts in the same window: VDD 0.611%; at the whole-run average 0.365%
     - sign-off of each level
   * - setup, func
     - lane
     - at least 0 ns at 8.47 and at 7.69 ns
     - 2.4: slow +1.031, typical +2.210, fast +2.856 ns at 8.47 ns; slow +0.275, typical +1.454, fast +2.100 ns at 7.69 ns. 2.3: slow +1.076 and +0.320 ns. 2.2: slow +0.919 and +0.163 ns
     - lane sign-off
   * - hold, func
     - lane
     - at least 0 ns
     - 2.4: slow +0.299, typical +0.170, fast +0.103 ns at both grades. 2.3: fast +0.132 ns. 2.2: fast +0.097 ns
     - lane sign-off
   * - setup, shift
     - lane
     - at least 0 ns at 40 ns
     - 2.4: slow +19.357, typical +19.937, fast +20.266 ns. 2.3: slow +19.290 ns
     - lane sign-off
   * - hold, shift
     - lane
     - at least 0 ns
     - 2.4: slow +0.299, typical +0.170, fast +0.103 ns. 2.2: fast +0.097 ns
     - lane sign-off
   * - setup, capture
     - lane
     - at least 0 ns at 40 ns
     - 2.4: slow +19.357, typical +19.937, fast +20.266 ns. 2.3: slow +19.290 ns
     - lane sign-off
   * - hold, capture
     - lane
     - at least 0 ns
     - 2.4: slow +0.299, typical +0.170, fast +0.103 ns. 2.2: fast +0.097 ns
     - lane sign-off
   * - setup, func
     - top
     - at least 0 ns at 8.47 and at 7.69 ns (``hclk`` 10.0 ns)
     - 2.4: slow +1.048, typical +2.428, fast +2.787 ns at 8.47 ns; slow +0.268, typical +1.648, fast +2.007 ns at 7.69 ns (the pixel reset's recovery into ``u_lane3_reset.second_stage``). 2.3: slow +0.790 and +0.153 ns. 2.2: slow +0.801 and +0.021 ns
     - top sign-off
   * - hold, func
     - top
     - at least 0 ns
     - 2.4: slow +0.245, typical +0.258, fast +0.160 ns at both grades. 2.3: fast +0.147 ns. 2.2: fast +0.120 ns
     - top sign-off
   * - setup, shift
     - top
     - at least 0 ns at 40 ns
     - 2.4: slow +15.875, typical +18.494, fast +19.944 ns. 2.3: slow +15.121 ns
     - top sign-off
   * - hold, shift
     - top
     - at least 0 ns
     - 2.4: slow +0.245, typical +0.258, fast +0.160 ns (between registers; the pixel reset's removal +0.254 ns at fast). 2.3: fast +0.034 ns (the pixel reset's removal). 2.2: fast +0.120 ns
     - top sign-off
   * - setup, capture
     - top
     - at least 0 ns at 40 ns
     - 2.4: slow +15.875, typical +18.494, fast +19.944 ns. 2.3: slow +15.121 ns
     - top sign-off
   * - hold, capture
     - top
     - at least 0 ns
     - 2.4: slow +0.245, typical +0.258, fast +0.160 ns (between registers; the pixel reset's removal +0.254 ns at fast). 2.3: fast +0.034 ns (the pixel reset's removal). 2.2: fast +0.120 ns
     - top sign-off
   * - flat timing, both netlists
     - die
     - at least 0 ns
     - 2.4, on each corner's parasitics at 7.69 ns, over all endpoints: func setup +0.267 ns at slow, hold +0.245 ns at slow and +0.138 ns at fast; shift and capture setup +15.874 ns, hold +0.138 ns at fast. 2.3: func setup +0.153 ns, shift hold +0.034 ns. 2.2: func setup +0.021 ns, hold +0.180 ns at slow
     - ``make check-timing-top``
   * - flat timing, capture
     - die
     - at least 0 ns
     - 2.2: setup +30.048 ns at slow and hold +0.097 ns at fast between registers and memories, +14.924 ns setup over all endpoints
     - ``make check-timing-top``
   * - throughput
     - lane
     - at least 8 pixels a clock
     - 8
     - lane sign-off
   * - throughput
     - top
     - at least 32 pixels a clock
     - 32
     - top sign-off
   * - latency
     - lane
     - no limit at this level
     - 14 clocks west to east, since the testbench runs the lane inside the top
     - lane sign-off
   * - latency
     - top
     - at most 20 clocks, fixed
     - 14 clocks
     - top sign-off
   * - outline
     - lane
     - at most 2,060,100 um2
     - 3,302.88 x 623.70 um, 2,060,006 um2
     - lane sign-off
   * - outline
     - top
     - at most 10,470,000 um2
     - 3,610 x 2,900 um, 10,469,000 um2
     - top sign-off
