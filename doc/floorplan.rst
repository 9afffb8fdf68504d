Top floorplan and power grid
============================

``mekong_arc`` holds the four lanes as hardened macros in one column, lane 0 at the north, with the top's own logic in strips around them.
Every size below is found by query in ``flow/top/floorplan.tcl`` and ``flow/top/pdn.tcl``, so the floorplan follows the lane's abstract when its size changes.

Floorplan
---------

We place the lanes in R0 at one x, so the halo wires run straight north to south across the channels and every lane's memories face south into its logic.
The die is built from the lane outward:

- width: lane (3,302.88 um) plus a 130 um strip and a 10 um keep-out on each side, plus a 10 um core margin on each side, rounded up to 3,610 um
- height: south strip (130 um), four lanes (623.70 um each), three channels (40 um each) and the north strip (150 um), rounded up to 2,900 um

.. list-table::
   :header-rows: 1

   * - area
     - size (um)
     - contents
   * - north strip
     - 3,610 x 150
     - AHB-Lite register port, north collector bars
   * - west strip
     - 130 x 2,615
     - band split, sequencer, west port registers
   * - east strip
     - 130 x 2,615
     - result merge, summaries, summary FIFO, east port registers
   * - south strip
     - 3,610 x 130
     - south collector bars, spill of the side strips
   * - channels
     - 3,323 x 40
     - halo wires, antenna diodes, repeaters, power bridges

The lanes sit at x = 153.60 um, with lower edges at y = 2,126.30, 1,462.60, 798.90 and 135.20 um.
Rows are cut 10 um clear of each lane's west and east edges and 4 um clear of its north and south edges, since the grid leaves out the rail that a row abutting a lane would share with the lane's edge.
The rows in the channels stay for antenna diodes and repeaters.
A placement blockage over each channel keeps logic out during global placement.
The placement stage then makes the blockages soft, so that repeaters of wires running east to west can go into the channels, and keeps a hard blockage over the halo crossing (the span of the halo pins and 10 um each side), where the halo wires fill every Metal4 track.

Pins
^^^^

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - span
   * - ``pix_data_i``, ``scan_in[5i+4:5i]``
     - west, Metal3
     - beside lane i
   * - ``res_data_i``, ``scan_out[5i+4:5i]``
     - east, Metal3
     - beside lane i
   * - ``pix_clk``, ``pix_rst_n``, ``pix_valid``, ``pix_line``, ``pix_sector``
     - west, Metal3
     - channel between lanes 1 and 2
   * - ``res_valid``, ``res_line``, ``res_sector``
     - east, Metal3
     - channel between lanes 1 and 2
   * - ``scan_en``, ``test_mode``, ``scan_in[23:20]``
     - west, Metal3
     - north strip
   * - ``scan_out[23:20]``
     - east, Metal3
     - north strip
   * - ``h*``
     - north, Metal4
     - 1,400 um about the middle

Power grid
----------

Each lane brings its supply as TopMetal1 pins, 4 um wide, over its whole height.
VDD and VSS alternate, 14 um apart centre to centre within a pair and 75.6 um from pair to pair.
The top's TopMetal2 straps run north to south over the whole die, one over each lane pin, and are joined to it by TopVia2 arrays along its length.
The current of each lane therefore reaches it from TopMetal2 directly above, and no lane's metal carries another lane's current.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - lane supply pins (TopMetal1)
     - 4 um wide, VDD and VSS 14 um apart in pairs at a 75.6 um pitch
   * - top straps (TopMetal2)
     - 14 um wide, one over each of the 94 columns (the lanes' 86 and the strip grid's 8); the two next to the lanes 7.86 and 8.66 um wide
   * - collector bars (TopMetal2)
     - 40 um wide, two on each of the north and south edges, 5 um apart
   * - strip grid
     - Metal1 rails, Metal4 straps (2 um, 25 um pitch), Metal5 straps (4 um, 25 um pitch), TopMetal1 straps on the lanes' pattern
   * - channel bridges
     - TopMetal1 over each column across each channel, 2 um clear of the lanes, with TopVia1 to the channel's Metal5 straps
   * - taps
     - five a rail, 40 um square, on the bars

The two straps of a pair cannot both be centred on their pins, because their centres are only 14 um apart.
Each strap therefore covers its pin and reaches away from the other rail's pin, which leaves 5 um between the two straps of a pair and 42.6 um between pairs.
The strip grid continues the lanes' pattern, and its two columns next to the lanes (x = 149.24 and 3,461.64 um, 2.36 and 3.16 um outside the outlines) reach towards them.
Their straps end 1 um outside the lane outlines (x = 144.74 to 152.60 um and 3,457.48 to 3,466.14 um), so they still cover their columns and take full TopVia2 arrays.
A lane's TopMetal2 fill keeps clear only of its own columns' corridors and starts 3 um inside its outline, and the kit asks 3 um from TopMetal2 to TopMetal2 fill (TM2Fil.c), so no top TopMetal2 but the straps over the lanes' own columns enters a lane outline.

On the north edge the VDD bar is outer and the VSS bar inner, and on the south edge the reverse.
A strap of the outer rail stops 5 um short of the inner bar, drops to TopMetal1 under it and joins its own bar from below.
Every TopMetal2 line is wider than 5 um, so the gaps of 5 um between bars, between the straps of a pair and between a strap end and a bar meet TM2.bR.
``make check-tm2-top`` measures this on the final database (see the top-level checks below).
Where a column meets both a strap and a bar, the overlaps are merged, so that one TopVia2 array covers them.

The channel rows are fed by their own Metal5 straps.
Without the bridges these reach TopMetal1 only in the strips, and the rows in the middle of the middle channel dropped 19 mV.
The Metal4 straps and their via stacks are taken out over the halo crossings, where the halo wires need every Metal4 track.

The straps take 37% of TopMetal2 over the lanes.
Each lane's own GDS carries TopMetal2 fill between the pairs, 3 um clear of where the straps lie, because the kit's global minimum of 25% applies to the lane's layout on its own too.
The fill is three columns of 10 um squares between two pairs, about 30% of the lane.
With it the straps were narrowed from 20 to 14 um, which keeps the whole die under the global maximum of 70%.
The strap width is one setting (``TM2_STRAP_WIDTH``) that the top's grid and the lane's fill both read.

.. list-table::
   :header-rows: 1

   * - rail
     - north taps, x (um)
     - south taps, x (um)
   * - VDD
     - 361, 1,805, 3,249
     - 1,083, 2,527
   * - VSS
     - 1,083, 2,527
     - 361, 1,805, 3,249

The taps are the pins of the ``VDD`` and ``VSS`` ports, so they are also the sources of the IR analysis.
The north taps lie on the bars at y = 2,866.92 um (VDD) and 2,821.92 um (VSS), the south taps at y = 77.34 um (VDD) and 32.34 um (VSS).

IR drop
-------

The peak workload draws about 0.27 A at 1.2 V (135 mW in the memories and 189 mW of logic).
We share the logic by cell count (18,000 in each lane, 12,000 in the top) and check at 1.25 times that power:

- each lane: 92.8 mW, set on the instance, drawn at its TopMetal1 pins
- top cells: 33.8 mW, shared by cell area among the logic cells (fill, decap, diodes and ties draw nothing)
- total: 405 mW, 0.338 A

The top's share of the 2% limit is 1.0% per rail, and the lane's grid keeps the rest.
``make ir-top`` runs ``analyze_power_grid`` on the placed top with the ten taps as sources, and ``make check-ir-top`` runs it on the final database.

.. list-table::
   :header-rows: 1

   * - run
     - strip grid
     - VDD drop
     - VSS drop
   * - 1
     - Metal1 rails and TopMetal1 straps
     - 55.3 mV (4.61%)
     - 56.1 mV (4.68%)
   * - 2
     - as 1, with Metal4 (1 um) and Metal5 (2 um) straps at 25 um
     - 9.8 mV (0.82%)
     - 12.8 mV (1.07%)
   * - 3
     - as 2, with Metal4 at 2 um and Metal5 at 4 um
     - 8.6 mV (0.72%)
     - 10.6 mV (0.88%)
   * - 4
     - as 3, on the synthesized top
     - 8.4 mV (0.70%)
     - 7.2 mV (0.60%)
   * - 5
     - placed lane's abstract, repeaters in the channels, no channel bridges
     - 19.1 mV (1.59%)
     - 19.2 mV (1.60%)
   * - 6
     - as 5, with the channel bridges, final database
     - 5.8 mV (0.48%)
     - 6.4 mV (0.53%)

In run 1 the worst cells sat at the east and west edges of the strips, up to 95 um from the nearest TopMetal1 strap of their rail, and drew their current along Metal1 rails alone.
The Metal4 and Metal5 mesh cured that.
Runs 1 to 3 placed a small model of the top (1,500 cells) that concentrates the top's 33.8 mW in a sixth of the real area, so they overstate the drop in the strips.
Runs 1 to 4 rest on an abstract of the lane made before the lane's own views, with 10 um straps at a 100 um pitch.
Runs 5 and 6 use the placed lane's LEF.

Placement and scan
------------------

The top's own flops (2,413) are swapped for their scan twins after the floorplan, with the test enable on ``scan_en``.
After global placement they are stitched by location into four chains, each within one clock domain.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 20
     - ``pix_clk``
     - 748
   * - 21
     - ``pix_clk``
     - 748
   * - 22
     - ``pix_clk``
     - 749
   * - 23
     - ``hclk``
     - 168

The flops of a domain are ordered along a ring that starts at the middle of the north edge and runs west, south, east and back north.
The domain is cut into runs of equal length along the ring, and each run goes out along the outer half of its strip and back along the inner half, so both ends of a chain lie near the north strip, where the scan ports are.
No chain ends on the first stage of a synchronizer: where the ring order would end on one, the last flop that is none takes the end.
The chains are written to ``build/mekong_arc/scan_chains.txt`` in the lane's format.
The lanes' chains 0 to 19 pass through the lanes from ``scan_in[5L+c]`` to ``scan_out[5L+c]``.

The ``pix_clk`` chains hold 749 flops each, under the plan's 1,000.

The flow reads the constraints without a mode, which times the functional clocks with ``scan_en`` left free, so that the shift paths get hold repair.

The seven pixel reset synchronizers' first stages and both flops of ``u_host_reset_pix`` are locked at their pins before global placement, and each lane's second stage at the lane's ``rst_n`` pin.
From release 2.4 the east strip's second stage is locked at the pin with them, since the placer had taken it 2.5 mm into a channel and its recovery from the pin, whose input delay and the tree's latency count inside the one-period bound, fell to +0.11 ns at 7.69 ns.
The channels between the lanes hold only repeaters, clock buffers, diodes, fill and decap: each stage that legalizes moves other cells out (``flow/top/channels.tcl``), and ``make check-channels-top`` reads the final DEF. Release 2.3's layout had 181 other cells there, spare groups included.
The ECO then puts delay cells before the reset pins of these flops from a table, each budgeted on its own path at both corners (run record "Release 2.4").

Every port that switches gets a buffer of its own before global placement.
Global placement is timing driven at a density of 0.55, followed by electrical repair with a repeater at least every 1 mm, since wires between the west and east strips run up to 3.5 mm around the lanes.
Detailed placement repairs setup, and then takes the buffers behind each reset synchronizer's bypass mux out and lets electrical repair build plain fanout trees for the resets.
Setup repair had strung up to 45 buffers along the pixel reset, which fans out over the whole ring of strips, and missed recovery by 0.81 ns on it.

Clock tree
----------

The trees of ``pix_clk`` and ``hclk`` are built with leaves of eight sinks at most (the kit's fanout limit), a skew bound of 0.15 ns and a slew aim of 0.2 ns at the slow corner, which keeps the registers' clock pins under 150 ps at the typical corner.
The lanes' clock pins count with the insertion delay that their timing views give (1.421 ns at slow, 0.641 ns at fast from release 2.4), so the tree reaches each lane that much before the top's flops.
The root of ``pix_clk`` is an inv_16, because it drives the trunk from the west pin into the middle of the die, and an inv_4 that the builder took after a placement change made the whole tree 0.6 ns later.
After the tree the constraints are read again, so that the port budgets follow it, and setup and hold are repaired at the slow and the fast corner with a hold margin of 0.15 ns.
The margin covers the lanes' scan inputs, which come straight from the ports and were 0.13 ns short of hold at the fast corner with a margin of 0.05 ns once sign-off took the minimum wire capacitance.

Antenna diodes, spares and decap
--------------------------------

The lane's abstract carries no antenna values, so every lane input gets an ``sg13g2_antennanp`` beside its pin (in the side keep-out or the channel), and every gate that a lane output drives gets one beside it.
Spare groups of gates (``nand2``, ``nor2``, ``inv``, ``mux2``, ``a21oi``, with tie cells) are placed until no top flop lies more than 150 um from one, and they take 1.7% of the top's cell area when placed, so that the cells that the clock tree, routing and the ECO add later leave them at 1.5% or more of the final cell area.
Decap fills 55% of the row space that cells leave free and goes in before detailed routing, where it keeps clear of the kit's Metal1 spacing rule.
The ECO stage takes the decap cells out with their places kept (the placer does not legalize around filler-class cells), and puts each back where no repair cell now lies, then routes again.

Routing and GDS
---------------

Signals are routed on Metal2 to TopMetal1, and TopMetal2 carries only the grid.
Global routing takes 0.65 of Metal2's capacity away, 0.5 of Metal3's and 0.15 of each layer above, which keeps Metal2 light for the detailed router.
Estimates before routing follow the kit's extraction rules, since the long wires between the strips came out up to 0.4 ns slower extracted than estimated by the layers' nominal values.
From the clock tree stage on, estimates and extraction use the LEF's sheet and via resistances, which the sign-off extracts with: the platform's estimate values, which its script writes into the layers, had made a 4 mm read-mux net 2.1 kohm against the sign-off's 5.9 kohm, and left it unbuffered with 4.65 ns of slew.
Antennas are repaired with diodes after global routing and again after detailed routing if any are left.
Fill cells go in after detailed routing.
The GDS (``build/mekong_arc/final.gds``) is streamed from the final DEF with the kit's cells, the lanes' final GDS and the memory's GDS, with metal fill added outside the lanes, which carry their own.
The lanes fill about 79% of the die, at 36.9% Metal2 and 35.8% Metal3, so the top's area must bring about 28% and 32% of these layers for the die to reach the kit's global minimum of 35%.
The platform's fill pattern (tiles 1.2 um apart and 1 um off other metal) reached 20% there, so Metal1 to Metal5 are filled 0.6 um apart and 0.5 um off other metal (the kit asks 0.42 um, MFil.c), in tiles of the platform's size, then a half and a quarter of it.
This gives 41% Metal2 and 37% Metal3 in the top's area.
The die's Activ comes to about 35.2% from the lanes (36.3% each) and the top's cells, against the kit's global minimum of 35%, so Activ filler goes into the ring between core and die edge and beside the lanes, in squares of 4.6, 2.3 and 1.15 um, 0.6 um apart and 1.2 um from every cell and lane outline (which keeps the rules' spacing to Activ, Cont, GatPoly and NWell); that adds 0.093 mm2 and gives 36.1%.

Results
-------

The figures below are of release 2.0's layout, built against the 130 MHz constraints (7.69 ns) and the lanes' final views, at the slow (1.08 V, 125 C) and the fast corner, with 5% derates (run record "Release 2.0").
Up to global route the flow estimates and extracts at nominal capacitance; the ECO and final stages time the sign-off's own extraction with 1.12 times the capacitance at slow and 0.88 at fast.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ns)
     - hold WNS slow (ns)
     - hold WNS fast (ns)
   * - placement (ideal clocks)
     - 0.350
     - 0.290
     - \-
   * - clock tree
     - 0.942
     - 0.323
     - 0.147
   * - global route, repaired
     - 0.903
     - 0.340
     - 0.149
   * - ECO on the routed database
     - 0.234
     - 0.226
     - 0.073
   * - final, extracted
     - 0.234
     - 0.226
     - 0.073
   * - flat, both levels (func, all endpoints)
     - 0.210
     - 0.130
     - 0.058
   * - sign-off at 7.69 ns
     - 0.230
     - 0.225
     - 0.073
   * - sign-off at 8.47 ns
     - 1.010
     - 0.225
     - 0.073

Setup TNS is 0 from the clock tree on.
The placed figure times the lanes' outputs with ideal clocks, while their views give clock-to-output from a clock pin that the tree reaches well ahead of the top's flops.
The worst path from the ECO on is the recovery of the pixel reset synchronizers' first stages from the ``pix_rst_n`` pin, where the 3.4 ns input delay counts inside the one-period bound. The ECO keeps no setup margin, since its timing reads the sign-off's extraction (run record "Extraction correlation").

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``pix_clk`` tree
     - latency 2.38 ns at the top's flops and 0.61 ns at the lanes' clock pins (slow), so the lanes' sinks at 2.16 ns
   * - detailed route
     - 0 violations, 0 antenna nets, also after the ECO's routing (release 2.0)
   * - diodes
     - 1,104 at lane inputs, 549 at gates that the lanes drive
   * - spares
     - 56 groups, 1.74% of the final cell area, farthest flop 143.7 um from a group (release 2.0)
   * - decap
     - 55.0% of the free row space after the ECO (71,538 of 71,608 cells back in place, release 2.0)
   * - static IR, final database
     - VDD 7.71 mV (0.643%), VSS 8.34 mV (0.695%) at 1.25 times the floorplan's estimate of the peak scaled to 130 MHz, with the collector bars' slits cut out (release 2.0)
   * - TopMetal2
     - closest wide pair running over 50 um: 5.0 um
   * - Activ
     - 36.13% of the die with the filler

Top-level checks
----------------

.. list-table::
   :header-rows: 1

   * - target
     - check
   * - ``make check-tm2-top``
     - TopMetal2 shapes of two nets never touch, and lines over 5 um wide that run side by side for over 50 um are at least 5 um apart (final database)
   * - ``make check-timing-top``
     - flat timing of both levels' final netlists and parasitics at slow and fast in the func, shift and capture modes, with every endpoint held to zero slack
   * - ``make check-ir-top``
     - static drop of the final database from the ten taps at 1.25 times the peak workload, at most 1.0% a rail
   * - ``make check-antenna-top``
     - the kit's antenna deck on the top's GDS, counting a diode only on the layers at and below the one measured; ratios up to 220 may stand against the limit of 200
   * - ``make check-spares-top``
     - spare cells at least 1.5% of the final cell area, and no top flop over 150 um from a group (final DEF)
   * - ``make check-decap-top``
     - decap in at least half of the row space that cells leave free (final DEF)
   * - ``make check-top``
     - all six
   * - ``make check-floorplan-top``
     - the placed DEF, in ``make test``: every signal port on the edge, span and layer of the pins table above, the four lanes FIXED in R0 at one x from ``u_lane0`` at the north to ``u_lane3`` at the south, channels over 0 and at most 40 um, each lane with its 10 um keep-outs inside the core and free of cells, chains 20 to 23 within 1,000 flops, each in one clock and balanced within it, and signals on Metal2 to TopMetal1

Every check fails when its input is missing.
The floorplan check reads the channel, keep-out and north strip sizes from the floorplan script, and prints the rows' use by cells without holding it, since the flow sets no utilization for the top.
The port budgets count from the mean clock arrival at the top's own registers, as at sign-off, where the lanes are timed by their views.
A flat reading of the source SDC would take that mean over the lanes' registers too, so the flat check first writes each mode's constraints as plain SDC from the top's database with the lanes' views of the corner, one corner a session as at sign-off, and times the flat netlists against that.
