Design review
=============

The plan was given, with the requirements, to reviewers who had no part in it, and later to a second reading of the plan.
Each row is a failing case that they showed, the fix now in the specification, and the test or run that covers it.
Test names are the testbench runs (``+test=NAME``); run records are under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Reference word k+1 reached the window one clock late at a 13-clock latency, and on back-to-back lines word 7 and the south halo of one line were overwritten by the next line's before use.
     - high
     - Window at edge n+7, latency 14. Word 7 and the south halo held in two registers alternating with a line toggle bit.
     - ``back_to_back`` (every pixel, lane edges included), ``workload`` (``FIGURE latency_cycles``)
   * - R2
     - A missing sector mark at a 40-line period compared lines 40 to 63 with lines no reference wrote, and an extra mark compared a short sector out of phase without an error.
     - high
     - Stored line count per memory, flags low beyond the shortest reference's count, a sector length that differs from the one before is a framing error that clears the history, period 2 to 64.
     - ``framing``
   * - R3
     - After a reset the first armed sector used offsets measured against never-written memories, so two references were shifted by up to 4 pixels.
     - medium
     - Each offset has a valid bit and is zero until measured against stored data. Flags are armed from line 1 of the fifth sector of an epoch.
     - ``arming`` (memories filled with unrelated data before a pixel reset)
   * - R4
     - Summaries behind the held-data handshake take 85 to 120 ns a word, so a 2-line period overflowed any FIFO depth.
     - medium
     - Asynchronous FIFO with Gray-coded pointers read without wait states. Overflow is dropped and counted.
     - ``fifo_full_rate``, ``fifo_stalled``
   * - R5
     - The sums of a sector's last word complete one clock before the next sector starts, so a divider lasting several clocks could not read them.
     - low
     - Snapshot of every sum at the sector mark, accumulators restart, estimate loaded at line 1.
     - ``offsets``, ``edges``
   * - R6
     - The far memory's last data pin is 3.35 mm from the lane input register, and memory-input hold at slow is 0.93 to 1.05 ns against about 0.45 ns from a near flop.
     - medium
     - Budget restated, delay cells on the western memories' inputs, hold repaired at both corners.
     - Lane placed timing at slow and fast with memory-input hold reported (run records)
   * - R7
     - With TopMetal2 running west to east, current to lanes 1 and 2 had to flow through lane 0's TopMetal1, a drop that neither level's check measures.
     - high
     - The top's own TopMetal2 straps run north to south over the lanes' TopMetal1 pins from collector bars on the north and south edges that hold the taps.
     - Top IR analysis with the ten taps as sources (run records)
   * - R8
     - Sizing the lane at 52% before the scan swap puts it at about 61% once scan flip-flops are in.
     - medium
     - Lane height computed from the cell area after the scan swap.
     - Floorplan check in CI on the placed, scan-swapped lane
   * - S1
     - At an odd period the last line of a sector and line 0 of the next share a line index parity, so a word 7 hold register selected by index parity is overwritten before use.
     - high
     - The hold registers alternate with a bit that toggles on every line start and is not restarted by the sector mark.
     - ``back_to_back`` (period 3 and 5 with back-to-back lines)
   * - S2
     - A reset of one domain alone left the summary FIFO pointers apart, so the reader saw 27 stale entries or read five summaries again.
     - high
     - Both FIFO sides are reset by either reset, each through a reset synchronizer of its own clock, so the pointers always start equal.
     - ``resets`` (``hresetn`` alone in mid-traffic with SUM_LEVEL 0 right after, pixel resets in the stimulus with every later summary checked in order against the model)
   * - S3
     - The first AHB access after ``hresetn`` was lost behind the reset synchronizer but answered OKAY.
     - medium
     - ``hresetn`` is released synchronously to ``hclk`` as AHB-Lite requires, and resets the register port directly.
     - ``resets`` (ID and a pixel-domain read in the first ``hclk`` cycle after ``hresetn``)
   * - S4
     - A broken line was stored at shifted addresses and compared in later sectors as intact, giving false defects.
     - medium
     - A broken line clears the history and the offsets, like a framing error.
     - ``broken``
   * - S5
     - After a FIFO overflow the remaining summaries could not be matched to their lane and sector.
     - low
     - Each summary carries its lane and a 15-bit sector number.
     - ``fifo_stalled``

Review of the 130 MHz speed grade
---------------------------------

The specification's section on the speed grades was reviewed twice before the RTL changed: once with the released design's documents, records and RTL (rows S1 to S5 below, which are not the S rows above), and once more with the requirements, the specification and the plan of the change (rows T1 to T6).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The offset estimator's path from the rises to the final count read +0.712 ns at sign-off and +0.589 ns flat at 118 MHz, so about -0.04 and -0.17 ns at 7.69 ns. A fifth stage would move reference 3's offset from line 1 to line 2 on back-to-back lines.
     - high
     - Four stages kept. The third stage passes the larger and smaller rise with their order, the fourth makes four compares and reads the fraction as a thermometer code, and the neighbour picks are decoded one stage earlier.
     - ``offsets``, ``workload`` and ``back_to_back`` at 8.47 and 7.69 ns; the estimator's paths in both grades' lane sign-off and in the flat timing (run record "Release 2.0")
   * - S2
     - The pixel reset release ran from one synchronizer at the west pin to the east strip's flops, about -0.31 ns at 7.69 ns, and the port's one-period bound left 4.29 ns to the FIFO's synchronizers in the east.
     - high
     - A two-stage synchronizer for each strip and each lane's ``rst_n`` pin, with the seven first stages at the pin and each second stage by the logic it releases. Each reset path bounded by the clock of the synchronizer that it reaches, with its reason in the SDC. The lanes' ``rst_n`` has a budget of 2.5 ns outside the lane.
     - ``resets`` at both periods; the four-state reset simulation; recovery and removal in both grades' sign-off
   * - S3
     - The counter clears, ``clear_all`` included, were decoded at the register block and reached the east counters in the same clock: +0.385 and +0.652 ns at 118 MHz, negative at 7.69 ns.
     - medium
     - Each counter's clear strobe is a flop beside its counter (``framing_clear`` to ``align_clear``). Zeroing moves one pixel clock later, to the edge on which a counter write's acknowledge rises.
     - ``counter_clear`` at both periods
   * - S4
     - ``hrdata`` for ``SUM_HEAD`` and ``SUM_POP`` was combinational from the FIFO's pixel-clock entries, which leaves 2.69 ns from the east of the die to the ``h*`` pins at 7.69 ns. The ``hresetn`` path to the FIFO's write-side synchronizer had the same 2.69 ns.
     - medium
     - The FIFO head and its empty flag are ``hclk`` registers, loaded once the synchronized write pointer shows an entry and again on the popping edge. The write side is released through ``u_host_reset_pix``, whose flops stand at the ``hresetn`` pin, under a one-pixel-period bound.
     - ``fifo_full_rate`` and ``fifo_stalled`` at both periods; the ``hrdata`` port paths at sign-off
   * - S5
     - The threshold read was split 2.5 + 4.2 + 1.5 ns between the top's launch, the lane and the top's capture, 8.2 ns against 7.459 ns, and two lane configurations would read different budgets for one layout.
     - medium
     - ``cfg_rdata`` leaves a flop inside the lane. The lane's port budgets are derived once at 7.69 ns and read by both lane configurations (lane port budgets note).
     - ``registers`` at both periods; both lane configurations' sign-off with one set of budgets
   * - T1
     - With the FIFO head in registers that load one ``hclk`` after the pointer shows an entry, a ``SUM_POP`` in that cycle returns 0 yet advances the pointer, so a summary is lost without being counted.
     - medium
     - A pop acts on the registered empty flag that its own read returned, the head and the flag load together from the same pointers, the next entry is fetched on a pop only when one is left, and the head registers are reset with the read side.
     - ``fifo_full_rate``, ``fifo_stalled`` and ``resets`` at both periods. The locked testbench's readers read ``SUM_LEVEL`` before each pair, so no run issues a pop in the cycle in which an entry appears
   * - T2
     - In shift mode the new reset stages take the port reset, timed as a pixel-clock input with 0 ns minimum delay, ahead of the clock tree, so removal misses at the fast corner (-0.093 ns in release 1.2 on the single synchronizer, which a delay cell on two named pins cured).
     - medium
     - The ECO stage puts a delay cell before the clear pin of each of the fourteen flops of the pixel reset synchronizers, found by name, and fails if it finds another number.
     - Removal in shift mode at the fast corner in both grades' sign-off
   * - T3
     - If the threshold pre-select loaded on the execute edge, as the offsets do, it would take the lane's registered ``cfg_rdata`` before it follows the new address and return the previous access's word.
     - low
     - The edges are stated: the lane's register loads on the execute edge, the pre-select on the next, and the read data on the edge on which the acknowledge rises (interface note, Access timing).
     - ``registers`` at both periods (64 threshold reads after the writes)
   * - T4
     - The release from ``hresetn``'s pixel-clock synchronizer at the north pin to the FIFO's write-side clear pins has no budget of its own.
     - low
     - The FIFO is placed in the north strip, and the path is a pixel-clock recovery path from a register, timed in full by the sign-off.
     - Recovery on the FIFO's write-side flops in both grades' sign-off
   * - T5
     - The FIFO's write-side readiness falls asynchronously when either reset asserts, and the summary writer, which ``hresetn`` does not reset, counts a summary that meets that fall as dropped. Two bits of the drop count can then resolve apart, and ``SUM_DROPS`` can be off by up to 2 for the summary presented in the clock in which ``hresetn`` falls. This was so in every release.
     - low
     - Not changed in release 2.0, because the fix (the drop taken into a flop of its own and added one clock later) changes the count's timing, which the locked testbench's windows would need to allow. Closed in release 2.1 by row U2 below.
     - Release 2.1: the reset-domain check on both final netlists, and ``resets`` (``hresetn`` in each pixel clock of a push)
   * - T6
     - The documents and the configuration still described the released structure: the lane's ``cfg_rdata`` as combinational, ``SUM_HEAD`` visible 3 ``hclk`` cycles after a write, the 2-line drain at 8.47 ns, and crossing entries naming the removed write-side synchronizer.
     - low
     - The interface note's access timing and lane port table, the specification's drain figure and reset text, the lane port budgets note and both tops' crossing entries restated.
     - The crossings check in both top configurations

Review of release 2.1
---------------------

The plan of release 2.1 was read against the released design by one reviewer (rows U1 to U4), and the change as built, with the requirements and the specification, by another who had no part in it (rows V1 to V4), hunting faults in ordinary operation, at resets and mode changes, and against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - If the summary writer read the FIFO's readiness through a flop, readiness would lag one clock: with 15 entries, lane 0's write fills the FIFO and lane 1 is offered with the stale readiness, refused by the FIFO and not counted (``SUM_DROPS`` +2 for 3 lost).
     - high
     - The write enable stays ``pushing & fifo_ready``, the FIFO's own combinational flag. Only the drop decision is taken into a flop.
     - ``fifo_stalled``: the FIFO read down to 13, 14 and 15 entries ahead of a set, ``SUM_LEVEL``, ``SUM_DROPS`` and every summary checked
   * - U2
     - A decision flop cleared by the FIFO's write-side reset would fall at an arbitrary time when ``hresetn`` asserts just before a pixel edge, and the count's flops would sample it apart, as in release 2.0 (T5).
     - medium
     - ``u_summary.drop_taken`` is cleared only by the writer's own reset and reached by readiness as data; it is added to the count one clock later with the abandoned summaries, so ``SUM_DROPS`` counts one pixel clock later than in release 2.0.
     - The reset-domain check on both final netlists (specification, Reset-domain crossings); ``counter_clear`` with the count one clock later
   * - U3
     - An RTL run cannot fail on T5, because a reset clears in zero time and every flop sees one value. With a mark that abandons a set at lane 0 the sum is 3 or 4 (011 against 100), so the count could be off by up to 4.
     - medium
     - A reset-domain check of the project's own reads the final netlists. It fails on release 2.0's top netlist (17 crossings unlisted, among them readiness into the three ``drops`` flops). The reset runs add marks that abandon a set at lanes 0 and 2.
     - ``make check-resets-top`` on release 2.0's netlist and on the new one; ``make check-resets-case``; ``resets``
   * - U4
     - ``pix_ready`` fell at once when ``pix_rst_n`` asserted and was sampled by the bus slave's state, ``hresp``, ``hreadyout`` and the 32 held read-data flops, so a read in flight could end in a one-cycle ERROR or an OKAY with a torn word.
     - medium
     - ``pix_ready`` reaches one flop, ``u_ahb_slave.pix_alive``. The pixel read data and the held request take no reset and load through clock gates whose enable is one flop that a reset can only clear, so a reset never changes them while the other clock takes them, and a load torn at its own edge is answered with ERROR.
     - ``resets`` (``pix_rst_n`` in each ``hclk`` cycle of a read of a pixel-domain register); the reset-domain check
   * - V1
     - The FIFO registers (``SUM_LEVEL``, ``SUM_HEAD``, ``SUM_POP``) answered OKAY with 0 through a whole pixel reset, because their read side is in reset while the register port is not, against the requirement that no port accepts a transfer while the logic behind it is in reset.
     - medium
     - The read side's reset reaches one flop, ``u_ahb_slave.fifo_alive``, and these registers get the two-cycle ERROR while it shows the read side in reset. ``hresetn`` now clears the read side directly, so after ``hresetn`` alone they answered from the first cycle (from the second in release 2.2, row W1). A read in whose data phase the pixel reset asserts still returns an undefined word, which the specification states as the one unhandled path.
     - ``resets`` and ``arming`` (the summary readers during the stimulus's pixel resets); the reset-domain check
   * - V2
     - The specification said that the FIFO head loads at the edge at which the synchronized write pointer first shows an entry. It loads one ``hclk`` edge later, so a ``SUM_POP`` in the cycle named returned 0.
     - low
     - The edge is restated: one edge after the first edge at which ``SUM_LEVEL`` counts the entry.
     - ``fifo_full_rate`` (``SUM_POP`` in every bus cycle after a pause)
   * - V3
     - Outcomes were timed from the reset pins, but each is decided where the assertion reaches the flop that samples it, up to 6.6 ns (``pix_rst_n``) and about 2.7 ns (``hresetn``) later in the layout, so a netlist run with delays could see the outcome of the next edge.
     - low
     - The specification states each outcome at the sampling flops and gives the pin-to-flop bounds for netlist runs.
     - The specification (Reset of one domain alone); RTL runs, in which the two coincide
   * - V4
     - The capture mode's reset-domain crossings were named only by the sign-off's two catch-all entries for the reset ports.
     - low
     - The specification lists them with the capture mode (Test, Scan capture); they are handled by the test controller's rules, since no reset changes while a clock pulses.
     - The sign-off's crossings check in capture mode at both levels

Review of release 2.2
---------------------

Release 2.1 as landed was read against the requirement that no port accepts a transfer while the logic behind it is in reset (row W1).
The change that answers it, with the requirements and the specification, was then read by one reviewer who had no part in it, hunting faults at resets and mode changes (rows X1 to X8).
The reviewer worked the cases in short RTL simulations of their own: 312 accesses at release offsets from three cycles before ``hresetn`` to four after, three pixel phases and both grades matched the specification's new rule.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - Both resets released together, or ``hresetn`` released while ``pix_rst_n`` still holds the FIFO's read side. ``hresetn`` set ``u_ahb_slave.fifo_alive``, so a ``SUM_LEVEL``, ``SUM_HEAD`` or ``SUM_POP`` at the first ``hclk`` edge after ``hresetn`` rose was answered OKAY with no wait state from a read side still in reset, and the next reads got ERROR until the third edge after ``pix_rst_n`` rose (OKAY, ERROR, ERROR, OKAY). The specification gave outcomes for each reset alone only, and ``resets`` allowed up to three ERRORs on a pixel read after both.
     - medium
     - ``hresetn`` clears ``fifo_alive``. The specification gives the reply of ``ID``, a pixel-domain register and each FIFO register at every edge after both resets for any release order (Both resets), and restates the outcome after ``hresetn`` alone (the FIFO registers are refused in the first cycle).
     - ``resets``: exact replies at every edge from the first, at release offsets 0 to 3 and several pixel phases
   * - X1
     - ``resets`` read ``SUM_LEVEL`` at the first edge after ``hresetn`` alone and still required a zero-wait OKAY, so the bench failed on the new RTL at both grades.
     - high
     - The bench expects the two-cycle ERROR there and a zero-wait OKAY with 0 on the read behind it.
     - ``resets`` at both grades; the bench fails on release 2.1's slave
   * - X2
     - No test covered the new rule: no FIFO register was read in the first cycles after both resets, the resets were released only together, and a pixel read could be refused up to three times.
     - medium
     - ``resets`` sweeps the release offset and the pixel phase and checks every reply from the first edge.
     - ``resets``; a window one edge longer or shorter fails it
   * - X3
     - ``pix_rst_n`` alone asserted in the cycle before the edge that ends a FIFO register read's address phase: ``fifo_alive`` samples the assertion only at that edge, so the read is answered OKAY with 0 from a read side already in reset. Only the bench's comment stated this window.
     - medium
     - Stated, not removed: the specification and the interface note give the reply (OKAY with 0, nothing popped) and extend the unhandled path to it. Refusing it would need the asynchronous reset in the slave's decision flops or a wait state on every FIFO read, against row R4's drain rate.
     - ``make reset-x3`` (release 2.4): each FIFO register read with a 40 ns pixel reset stepped by 0.25 ns from two ``hclk`` periods before the edge that ends its address phase to 2 ns past its data phase, at both grades, with the FIFO holding words other than 0; the two-cycle ERROR, OKAY with 0 and OKAY with the word are each seen at their own offsets. ``make case-reset-x3`` (``fifo_alive`` taking the reset one edge late) fails it. A read side cleared one edge late, with ``fifo_alive`` on time, still passes (row AB6)
   * - X4
     - Leaving test mode without a reset: scan leaves arbitrary state, and the logic does not recover from all of it (a request left high with the slave idle hangs the next pixel-domain access; unequal FIFO pointers read as a level of 27). Nothing required a reset when ``test_mode`` falls.
     - medium
     - The specification, the interface note and the integration notes require both resets asserted while ``test_mode`` and ``scan_en`` change and for 40 ns after ``test_mode`` falls.
     - ``make reset-x4`` (release 2.4), on the final netlists: a seeded state with the held request high and the slave idle and FIFO pointers 27 apart shifted through all 24 chains; with both resets every flop is at its reset value but the three that take none, and the bus accesses and a played case match the model; without them ``SUM_LEVEL`` holds 27 and a pixel-domain read hangs. ``make case-reset-x4`` (a cut reset pin, and a state without the hang) fails both
   * - X5
     - The specification cited row W1, which this document lacked, and row V1 still said that the FIFO registers answer from the first cycle after ``hresetn`` alone.
     - medium
     - Row W1 added and row V1 amended.
     - Reading
   * - X6
     - The integration notes did not name the reply that software sees newly: a bus ERROR on a FIFO register read in the first cycle after a bus reset alone.
     - low
     - A release 2.2 section names it and asks drivers to wait one idle cycle after ``hresetn``.
     - Reading
   * - X7
     - Wording of the new rule: a short heading underline, "accepted" against "refused", ``E0`` undefined, and a pipelined read behind an ERROR not covered by "any earlier access has ended".
     - low
     - The specification and the interface note reworded.
     - Reading; the reviewer's pipelined runs matched the rule
   * - X8
     - The minimum reset length was given as 5 pixel clocks, but 40 ns is 4.7 pixel clocks at 118 MHz.
     - low
     - The figure restated per grade.
     - Reading

Review of release 2.3
---------------------

Release 2.3 lowers the power of the 130 MHz grade without changing the function, the ports, the latency of 14 clocks, the throughput or scan.
Its plan was reviewed against release 2.2's records and power breakdown before any RTL changed (rows Y1 to Y6).
The lane RTL as landed and the top's gating branch (up to its commit on the error counters) were then read by one reviewer who had no part in them, hunting faults at limits, resets and mode changes (rows Z1 to Z11).

The reviewer ran the twelve testbench runs on the lane RTL in the sign-off's simulator and in four states at 7.69 and 8.47 ns, and in four states at 7.69 ns with the top's three changed files, all passing, and ``make reset-sim`` on both.
The reviewer also compared release 2.2's lane RTL with release 2.3's in lock step, every port and every clock, under random traffic.
There were 80 runs of about 42,000 clocks with valid gaps, broken lines, sector marks, memory changes, history clears, threshold writes and pixel resets asserted at random phases, half of them with unknown pixel data in invalid clocks, and 20 more with every input random on every clock.
Over 3.4 million clocks (1,110 resets, 48,614 marks, 8,047 clears, 53,285 writes) no port differed, and no bit was unknown in release 2.3 where release 2.2 had a value.
The comparison was seen to fail on a planted fault (the SAD bank's pixel picked with the next stage's sample index).
The summary and the result merge were compared in the same way against the top's previous RTL over 500,000 clocks, again with no difference.
These benches are not kept in the repository.
Not run: the mutants and coverage checks, the gate-level simulation, timing, and the power check on a release 2.3 layout.
Not read: the testbench, the model, the flow scripts other than the scan stitch, and the pixel register block outside its counters (the counter gates were read, not simulated).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Y1
     - A lane target of 40.5 mW and a die target of 170.0 mW did not add up: four lanes at 40.5 mW and the top's own 9.26 mW make 171.26 mW, and no candidate was planned for the top.
     - high
     - Each level has its own goal at 130 MHz, at most its release 2.2 figure at 118 MHz in the same window: a lane at most 76.4 mW and the die at most 317.3 mW (release 2.2 measured 76.48 and 317.30 mW there). The top gets its own candidates (summary, result merge and error counter gates).
     - ``power_mw`` goals in the lane and top sign-off configurations of the 130 MHz grade; the measured figures in the release 2.3 record
   * - Y2
     - The plan counted on registers used once a line or a sector, but the word 7 holds, the halo registers, the snapshots and the thresholds (1,541 flip-flops) were already gated. The offset estimator's stages (about 160 flip-flops) loaded reference 1's live sums on every clock for a result used once a sector.
     - high
     - Each estimator stage is behind its own clock gate, opened while it takes a reference, and the live sums reach stage 1 only on a launch. The gated groups are counted at nothing. Estimated saving 1.55 mW a lane at 130 MHz.
     - ``offsets``, ``workload`` and ``back_to_back`` at both periods; the estimator's paths at sign-off and the measured saving in the release 2.3 record
   * - Y3
     - Slots do not save (N-1)/N of a delay line: ``current_q`` had taps at stages 1, 7 and 10, an idle slot's data pins toggle with the write bus at about a third of a loading stage's cost, and only 960 of the 2,224 flip-flops in the quoted 8.3 mW were delay stages.
     - high
     - Stages 2 to 10 are nine slots behind their own gates with a one-hot pointer that steps on every clock, the SAD bank's pixel is picked at stage 1 and delayed on its own (no tap at stage 7), and a slot's data is held at zero except in the clock it is written. Estimated saving 4.04 mW a lane. The reference delay as two slots was estimated to lose 0.28 mW and is not built.
     - ``workload`` at both periods (latency 14), ``back_to_back``; the window and residual paths at 7.69 ns in the release 2.3 record
   * - Y4
     - Stopping registers by memory role had little to act on. The wrapper's only register is ``read_data``, every address register must load, and ``read_data`` is the lane's worst setup path (+0.163 ns), where a load-enable multiplexer (0.16 to 0.27 ns at slow) fails.
     - high
     - Each ``read_data`` is behind a clock gate opened by ``read_access``, a register beside its memory. ``A_DIN`` is held at zero while the memory's write role is off. Estimated savings 0.35 mW and 1.96 mW a lane.
     - The memory read path and memory-input setup and hold at both corners at sign-off; the measured savings in the release 2.3 record
   * - Y5
     - Two candidates save nothing: every functional flip-flop is already the single-output scan cell, and the tree's levels follow its fan-out limit of 8. Judging a gating change at placement leaves out the clock network while counting the added gates.
     - medium
     - Both dropped. Candidates are estimated from the register-group tables of release 2.2's routed layouts and judged on the routed lane, because the power check refuses the tree database as DEF.
     - Register-group tables (``make register-groups``) and the release 2.3 record
   * - Y6
     - The power check averaged the whole ``workload`` run, with its reset, 64 register writes and drain, so ``power_mw`` was not the peak at full line rate. A lane's four memories read 12.87 mW at 130 MHz, where three reads and a write a clock give about 37 mW, and IR was judged at that average.
     - high
     - The power check reads the full-line-rate window of ``workload`` (``power.from_ns`` and ``power.to_ns``, edges 18 to 2579 at 7.69 ns, derived from the bench by ``make power-window``). Release 2.2's layouts measured again there give 76.48 and 84.23 mW a lane and 317.30 and 349.41 mW for the die at 118 and 130 MHz.
     - ``make power-window-case`` (a shifted and a missing window fail); the baseline power runs of release 2.2's layouts; IR in the release 2.3 record
   * - Z1
     - The specification's section on power says that ``scan_en`` on every new gate's test enable lets scan shift and capture clock every flop. That holds in shift only. In capture ``scan_en`` is 0, so a slot, a read data register, an estimator stage, the threshold write registers, or in the top a summary, stage, defect count or error counter takes the capture pulse only when its functional enable is high. Every such enable comes from scan flip-flops or from the lane's ``cfg_write`` pin, so patterns can open it, and the design is sound.
     - low
     - The sentence must say that shift clocks every flop and that capture follows each gate's functional enable, as for the stage gates of release 2.2. Done in the specification (Power at full line rate).
     - Reading
   * - Z2
     - ``slot_pointer`` is a one-hot ring with no way back from another state. If scan leaves it at zero and test mode is left without a pixel reset, ``current_q10`` is zero for every word, so every result byte is the clamped negative median, until ``pix_rst_n``. Two hot bits OR two slots together. Release 2.2's current word flushed any such state in ten clocks.
     - low
     - No RTL change. The rule of row X4 (both resets asserted while ``test_mode`` changes) covers it, and the specification's list of states that the logic does not recover from by itself must name the pointer. Done (specification, Leaving test mode).
     - Reading; no run leaves test mode from a scan-loaded state
   * - Z3
     - Checked: the pointer with a pixel reset in mid-line, valid gaps, the first word after reset, sector marks, framing errors and the first line after a history clear. The pointer, ``valid_q``, ``current_q1`` and the slots are all cleared by ``rst_n``. A word registered at edge m is written at m+1 into the slot that the pointer names after m, that slot is named again after m+9, when the word is in stage 10, and it is not written again before m+10, the edge at which ``result_q`` takes it. Marks and clears do not touch the current word.
     - sound
     - None.
     - All twelve runs at both periods; the lock-step comparison above
   * - Z4
     - Checked: ``read_data`` when a memory's role changes at a sector mark. The memory written by the last word before the mark reads at the mark word's access edge, ``read_access`` rises there and the register loads at the next edge, one edge before the role rotation takes it. The rotation selects only the three reading memories (``memory_q[3] - r``), whose read was always in the clock before, so a stale register is never selected.
     - sound
     - None.
     - ``framing``, ``edges``, ``arming`` at both periods; the lock-step comparison with memory changes at random lines
   * - Z5
     - Checked: ``A_DIN`` when the write role flips in the clock of a write. ``memory_write`` and ``current_q1`` are registered at the same edge for the same word, so ``A_WEN`` and the held ``A_DIN`` always agree. The AND adds a path from ``memory_write`` to the 64 data pins of each memory, which memory-input hold at both corners must cover (row R6).
     - sound
     - None.
     - The lock-step comparison; memory-input hold in the release 2.3 sign-off
   * - Z6
     - Checked: a kill (history clear) while an estimator stage is gated. A kill clears the launches and ``stage_valid`` as before. Each gated stage is read only when the stage before it is valid, and the results only on ``stage_valid[3]``, so a stopped stage is never read. A kill in the clock of a start still opens stage 1, whose content is then never read.
     - sound
     - None.
     - ``offsets``, ``broken``, ``framing`` at both periods; the lock-step comparison with clears at random clocks and ``stat_offset`` compared on every clock
   * - Z7
     - Checked: a threshold write in the clock after an apply. ``pending`` has fallen, but ``cfg_write`` opens the gate for that edge. A write in the clock of an apply keeps its release 2.2 priority.
     - sound
     - None.
     - ``registers`` at both periods; the lock-step comparison, with writes every 8 clocks on average in the runs with random inputs
   * - Z8
     - Checked: unknowns after reset in four states. Every new gate enable comes from flops cleared by the same reset (``cfg_write`` from a cleared top flop), each AND hold gives 0 where release 2.2 could give an unknown, and the saturation guard now gives 0 instead of an unknown over unwritten memory.
     - sound
     - None.
     - All twelve runs in four states at both periods; ``make reset-sim``; no bit of release 2.3 unknown where release 2.2 had a value in the comparison
   * - Z9
     - Checked: scan chains. The lane's placed netlist of release 2.3 holds 4,936 scan flip-flops (4,863 in release 2.2), 988 a chain against the limit of 1,000. The stitch script traces each gated clock through the gate's ``CLK`` pin to ``clk``, so the chains stay in one domain. The margin is now 12 flip-flops a chain.
     - sound
     - None.
     - The scan stitch at placement and the floorplan check in CI
   * - Z10
     - Checked: the top's gates. Each gate is open in every clock in which its registers would take a value other than their own (a count or a clear, a non-zero defect count, a flag or a peak in the word or the stage, a mark). The stage's place is zero whenever its peak is zero, so it needs no term of its own. The sector count on the capture gate loads on the same edges as before.
     - sound
     - None.
     - All twelve runs in four states at 7.69 ns and ``make reset-sim`` on the lane RTL with the top's three files; the summary and result merge comparison above
   * - Z11
     - The power logic is invisible at the ports. Removing the AND on a slot's data, a hold register's data or ``A_DIN``, or tying an estimator stage's or the threshold port's gate enable high, changes no port in any cycle, so such a mutant survives every run.
     - low
     - No RTL change. If the mutants check draws one, it is an equivalent mutant and is listed with that reason, not answered with a test.
     - The mutants check of both levels, not run in this review

Review of release 2.4
---------------------

Release 2.4 restores the margins that release 2.3 lost and runs the reset tests that waited for the testbench.
Its plan was read by one reviewer with no part in it, against release 2.3's record, port budgets, clock tree notes, the top's constraints for resets and test mode, the specification of resets and leaving test mode, and rows X3, X4 and Z1 to Z11 (rows AA1 to AA5).
The change as built was then read by another reviewer who had no part in it (rows AB1 and on).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - AA1
     - A random start loaded through the scan chains cannot serve a single reset: loading needs ``test_mode`` at 1, leaving test mode needs both resets, and with the synchronizers bypassed both resets clear every flop before the reset under test, so that reset starts from reset values with no transfer in flight. The X4 check "every register at its reset value" is false for ``u_pix_regs.rdata`` and the held request, which take no reset.
     - high
     - The random start for both resets together is power-up with every flop random (the simulator's random start, seed recorded); for each reset alone and for both, the starts are states reached by random traffic, threshold writes, FIFO fill and bus accesses of random length and phase. Scan-loaded states serve X4 only, with the registers that take no reset left out of its reset-value check.
     - ``make reset-minimum`` (16 seeded runs, 7,808 cases) and ``make case-reset-minimum``; ``make reset-x4`` and ``make case-reset-x4``
   * - AA2
     - Bringing the lane's latest register under 1.9 ns gives the top nothing by itself: the top balances its tree to the views' ``max_clock_tree_path`` (1.777 ns in release 2.3, 1.568 ns in release 2.2). Recovery into ``u_pix_reset_east.second_stage`` gains only from an earlier top clock, while the second stages' removal at fast wants delay on the same path, which costs about twice as much at slow.
     - high
     - Both figures are targets: the latest register within 1.9 ns and the views' insertion back to about 1.57 ns. Each second stage's delay cell is budgeted at both corners on its own path, against the new lane view, before it is built.
     - ``make check-lane`` (1.606 ns); the lane views (1.421 ns at slow); the top's sign-off at both grades (run record "Release 2.4")
   * - AA3
     - Placing gates at their sinks moves buffers and wire from behind a gate that opens one clock in nine onto the part of the tree that toggles every clock, and adds gate clock pins that toggle every clock. The die had 2.9 mW in hand in release 2.3, about 0.7 mW a lane.
     - medium
     - Each tree change is costed from the register-group model and measured on the routed lane with the power check before the top work, and kept only where the lane stays at or under 76.4 mW and four lanes with the top at or under 317.3 mW.
     - The lane's power check in the window at 130 MHz (76.19 mW) and the register-group tables of release 2.3 and 2.4 (run record "Release 2.4")
   * - AA4
     - A lane port budget check in every mode fails on a sound die: in shift and capture the top times ``pix_rst_n`` at 40% of 40 ns into each lane's ``rst_n``, whose budget is 2.5 ns in every mode, and the tied halo and edge pins and the pins under case analysis have no arrival.
     - medium
     - The port check runs in the functional mode at each grade and both corners, with tied and constant pins listed as exclusions with their reason; shift and capture are decided by the flat check's end-to-end slack.
     - ``make correlate`` and ``make check-ports-top``, each with its case targets
   * - AA5
     - An X3 sweep across only the one ``hclk`` period before the address-phase edge lands every step on one reply (OKAY with 0) in RTL, so a slave with a window one cycle longer would pass.
     - medium
     - The sweep runs from two ``hclk`` periods before that edge to the end of the data phase, finer than the pixel period, and checks each of the three replies at its own offsets.
     - ``make reset-x3`` and ``make case-reset-x3``
   * - AB1
     - The channels between the lanes held logic, which the floorplan forbids: in the built top, 51 cells of other logic (the east strip's reset second stage, its test mux, all 32 flops of ``u_pix_regs.east_word``, address and clear flops, a clock gate) and two spare groups, and in release 2.3's layout 181. No check looked.
     - high
     - Each top stage that legalizes moves other cells out of the channels (the cells that may stay are locked and the channels blocked hard for one legalization, ``flow/top/channels.tcl``), the east strip's second stage stands at the pin, and ``make check-channels-top`` reads the final DEF in ``make check-top``.
     - ``make check-channels-top`` (23,249 cells between the lanes, every one a repeater, clock buffer, diode, fill or decap) and ``make case-channels-top``
   * - AB2
     - The pixel reset's recovery bound from the pin leaves about 1.1 ns of route at 7.69 ns, not the 4.29 ns that the plan derived, because the input delay counts from the reference register's clock arrival (3.0 ns at slow) and ``-ignore_clock_latency`` drops only the capture latency.
     - medium
     - Stated, not changed: every port budget counts from the registers' mean clock arrival, as the sign-off requires, and no constraint is eased. The east strip's second stage stands at the pin, and the pixel clock's root is an inv_16, which brought the top's tree 0.6 ns earlier than the builder's own choice.
     - The top's sign-off (recovery +0.297 ns at 7.69 ns and slow at the worst second stage)
   * - AB3
     - The lane port check was thought to take the output reference clock backwards (late for setup, early for hold), which would understate every output margin by the reference's early-late spread.
     - medium
     - Settled by reproducing the lane's sign-off: it takes the reference as a launch clock at outputs as at inputs, with no reconvergence credit, within 0.6 ps at both corners, so the convention stays. Two faults in reading the top's side were fixed (the top's own scan output delays, and 0.068 ns of reconvergence credit at the lanes' outputs).
     - ``make case-ports-reference``; run record "Lane port check conventions"
   * - AB4
     - The port check compares times only, so the top's real drive and load fall on the lane's side unbudgeted: ``u_lane0/in_word[0]`` sees 0.662 ns of slew flat against 0.099 ns in the lane's own timing (+0.288 ns unseen), and ``out_valid``'s driver drives 127 fF against the 20 fF budgeted.
     - medium
     - Open: the check does not yet hold input slews and output loads to the driver and load that the budgets assume.
     - None yet
   * - AB5
     - No project shift simulation ran on the final netlists, so the gate copies' test enables, the tree and the repair buffers were never shifted by the project, and the sign-off's equivalence holds ``scan_en`` at 0.
     - medium
     - ``make signoff`` shifts the final netlists of both levels (``SCAN_SIM_STAGE=final``), and CI keeps the placed ones. No case plants a fault in a copy.
     - ``make scan-sim SCAN_SIM_STAGE=final`` (5 and 24 chains pass)
   * - AB6
     - The X3 sweep has blind spots: a read side cleared on the first ``hclk`` edge after the fall with ``fifo_alive`` on time passes all 387 steps and the minimum-length runs; ``u_read_reset`` releasing one edge early passes X3 at 8.47 ns and only the minimum-length runs catch it; "pops nothing" cannot be seen, since the reset empties the FIFO.
     - medium
     - Open: probing the read side just after each fall and reading at edges 1 to 4 after each release would show both faults. The specification now says what "pops nothing" shows.
     - ``make reset-minimum`` for the early release; none for the synchronous clear
   * - AB7
     - The tree change cost power (lane 76.19 mW against 75.55, clock network 7.20 mW against 6.67, the 41 copies 0.19 mW), and gates that open rarely were split too (``u_sad_bank.u_snapshot_gate`` in six, the hold and halo gates in two or three).
     - medium
     - The cost is recorded from the register-group model and the power checks (run record "Release 2.4"); both goals hold (lane 76.19 mW against 76.4, die within 317.3 mW). Splitting only the gates that are open most of the window was not tried.
     - The sign-off's power check of ``arc_lane_130mhz`` and ``mekong_arc_130mhz``
   * - AB8
     - The scan ports were thought to be untimed in the functional mode, so their readings in the port check would be artifacts.
     - low
     - They are timed: the kit's scan flop checks setup and hold on its scan data pin with no condition, and the lane's own sign-off times them against their budgets in that mode. They stay checked.
     - ``make check-ports-top``
   * - AB9
     - The X4 run holds both resets 50 ns after ``test_mode`` falls, so the 40 ns minimum is not run; the run without resets leaves the ``slot_pointer`` corruption unchecked; one seed and one release phase.
     - low
     - The resets are now held exactly 40 ns after ``test_mode`` falls, and the run and its planted faults behave as before. The ``slot_pointer`` check and more seeds and phases are open.
     - ``make reset-x4`` as it stands
   * - AB10
     - The minimum-length runs start their pixel-reset access cases from a drained pipeline, do not assert the new rules on ``hreadyout`` while ``hresetn`` is low and on the result data after a pixel reset, and no planted fault shows that 40 ns itself matters.
     - low
     - Open.
     - ``make reset-minimum`` as it stands
   * - AB11
     - Lanes 2 and 3 get two delay cells before their first stages' clear pins and the others one, about 0.19 ns apart at slow, so a release in that window puts lanes 2 and 3 one edge behind; seven synchronizers could already resolve apart near an edge.
     - low
     - The specification now says that strips and lanes leave reset within one edge of each other. The reviewer traced the pixel path and found no loss. The cells were not equalized.
     - Reading
   * - AB12
     - Records were stale: the pending row quoted release 2.3's port figures, and the README and integration notes still gave 2.010 and 1.777 ns.
     - low
     - The pending row, the README, the integration notes and the run record "Release 2.4" were written from the release 2.4 layouts.
     - Reading

Review of release 2.5
---------------------

Release 2.5 mends three faults: a history clear close behind a mark or a line start, which the lane applied before the earlier words' marks and line starts had acted; saturation bits that changed at the mark instead of with the offsets; and a ``CONTROL`` write of bits 0 and 1 that ``hresetn`` cut after its counters were zeroed.
The change as built was read by a reviewer who had no part in it.
The reviewer compared every change of the four lanes' ``stat_offset``, ``stat_offset_valid`` and ``stat_saturated`` with the model's offset loads, edge by edge, over the twelve cases and over short lines of 1 to 7 words ended by a line start or a gap, broken line 1s, marks 1 to 8 words apart, two clears one clock apart, ``CONTROL`` clears around marks and lines, and cancelled estimates with saturation set.
The reviewer also cut ``CONTROL`` writes of 1, 2 and 3 with ``hresetn`` at every nanosecond of the data phase at both grades, with idle input, with 8-word lines and with 7-word lines that hold the clear back.
No fault of the change was shown. The rows below are weaknesses that the change did not cause.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - AC1
     - A mark that finds a framing error comes with the clear, so the lane zeroes the offsets from that mark's line 0, where the model keeps the previous ones until line 1 (79 such marks in the twelve cases, the first in ``edges`` at line 530). Every release has done the same, and no bench read falls in that line 0.
     - low
     - Open. The lane cannot tell a framing error's clear from a short line's, which also comes with the mark and which the model zeroes from line 0, so the model and the specification are to follow the design: a clear with a mark's word zeroes the offsets from that mark's own line.
     - None yet
   * - AC2
     - A sector of more than 512 words whose sums took in unwritten memory has saturation bits that the specification calls undefined, and the design shows X in four states, but the model calls them known 0 where the known part stays under 131071 (``framing`` case, 65-line sector, X from edge 2653).
     - low
     - Open. The model is to mark such a bit unknown once more than 512 words are summed and any of them is unknown. The ``framing`` run reads no offsets, so no run fails on it.
     - None yet
   * - AC3
     - The model pushes a full set of summaries for every mark, where a mark 1 to 3 words behind another abandons lanes of the first set as the specification says and as the design does. No case has marks that close, so cases with close marks need a relaxed summary check.
     - low
     - The model now leaves those summaries out, and the testbench wants ``SUM_DROPS`` to count them, from the stimulus, where it wanted 0. The model's counts file does not list those drops yet.
     - ``offsets``, whose close marks abandon 10 summaries, and the model's unit test with marks 1 and 3 clocks apart
   * - AC4
     - No project run failed on the faults: the twelve runs pass on release 2.4's RTL, since their offset reads missed the stretches in which the faults show, and the bench's read windows also missed some wrong orderings that the edge-by-edge comparison found (a short line, a short gap, a broken line 1, two clears close together).
     - medium
     - ``offsets`` reads seven clears close to a mark (two one-word marks and a gap, mark lines of 1, 3 and 7 words broken by the next mark, lines of 1 and 5 words ended by a gap), each in a late line 1 or in the gap, with the model's windows held open until the next line start. ``edges`` reads four marks between line 0 and a late line 1 after sums that saturate, one of them with an estimate that the next mark cancels. ``resets`` cuts six ``CONTROL`` writes of 3 with ``hresetn`` in data-phase cycle 3 and wants both effects or neither, and its own reply for the next access. Each fails on release 2.4's RTL. The edge-by-edge comparison is not part of the bench.
     - ``offsets``, ``edges`` and ``resets`` at both grades (testbench note)
