Checks seen to fail
===================

Every check that the project writes was run on a bad input chosen for the rule it holds, and the table below gives the message each one printed.
The inputs come from release 2.0's build, which this work copy links as its build folder, or from small files in ``tests/cases``.
The sources here carry one RTL change against that build (the lane's ``cfg_busy`` is the ``pending`` flop alone), so no layout stage was run.
Every check was run on the existing files, through its own make target where that target has no prerequisite, else through its script.
The runs were made on 2026-12-26 between 21:12 and 21:34 UTC, with at most 3 threads (``THREADS=3 FLOW_THREADS=3``).

Two ways are used:

- A case target of ``flow/cases.mk``. It runs the check's own make target unchanged with ``BUILD`` pointing at a case folder under ``build/check_cases``, and passes only when the check fails with the message in the table. Where the table names a clean input, the check must pass on it first. ``make check-cases`` runs every case.
- A ``[[fault]]`` of the sign-off, in ``signoff/arc_lane.faults.toml`` and ``signoff/mekong_arc.faults.toml``, for checks that need the whole build. Its build step damages one built file by relative path, and its command is the check's make target. Each was run by hand in a copy of the project whose build folder links to the real one, with the damaged file as a copy of its own, and the same command was run on an undamaged copy.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 26 16

   * - check
     - bad input
     - how it is run
     - message printed
     - run
   * - lane floorplan (``check-floorplan-lane``)
     - the placed lane with one buffer (``_16069_``) moved 10 um under the first memory, into its 20 um keep-out
     - ``[[fault]]`` ``cell_in_memory_keepout``
     - ``FAIL 1 cells inside the 20.0 um keep-out, such as ['_16069_']`` (1166 passed, 1 failed)
     - ``make check-floorplan-lane`` in the damaged copy, 21:29, 12.5 s; clean copy 1167 passed, 13.1 s
   * - lane spares (``check-spares-lane``)
     - a small final layout whose east spare group is moved to the west end
     - ``case-spares-lane``, clean layout first
     - ``FAIL flip-flop u_core.state_q\[342\] is 203.6 um from the nearest spare group, expected <= 150.0``
     - ``make check-cases``, 21:33
   * - top spares (``check-spares-top``)
     - the same layout as the top's, with the east group removed
     - ``case-spares-top``, clean layout first
     - the same message as the lane's
     - ``make check-cases``, 21:33
   * - lane decap (``check-decap-lane``)
     - decap in 40% of the free row space
     - ``case-decap-lane``, clean layout first
     - ``FAIL decap cells fill 40.1% of the free row space, expected >= 50.0``
     - ``make check-cases``, 21:33
   * - top decap (``check-decap-top``)
     - the same, as the top's layout
     - ``case-decap-top``, clean layout first
     - the same message
     - ``make check-cases``, 21:33
   * - lane utilization (``check-utilization-lane``)
     - 600 buffers added after the scan swap, 12 points of the core
     - ``case-utilization-lane``, clean layout first
     - ``FAIL utilization grew from 52.1% to 64.1%, expected at most 10.0 points``
     - ``make check-cases``, 21:33
   * - lane clock (``check-clock-lane``)
     - an arrival list with one port register 0.24 ns after the mean at slow
     - ``case-clock-lane``
     - ``FAIL slow: port register out_valid_q$_DFF_PN0_/CLK is 0.240 ns off the mean, expected <= 0.154``
     - ``make check-cases``, 21:33
   * - TopMetal2 spacing (``check-tm2-top``)
     - VDD and VSS lines of 10 um width 4 um apart for 60 um (6 um in the clean database)
     - ``case-tm2-top``, clean database first
     - ``TM2.bR: VDD and VSS 4.00 um apart at (20.00 64.00)``, then ``check_top_tm2: FAIL, 1 faults among 2 TopMetal2 shapes``
     - ``make check-cases``, 21:33
   * - flat timing (``check-timing-top``)
     - the lanes' slow parasitics with 1.95 times the extracted capacitance in place of 1.12
     - ``[[fault]]`` ``lane_slow_capacitance_raised``
     - ``check_top_timing: FAIL, flat timing misses between registers in mode func`` (setup WNS -0.798 ns against +0.210 ns)
     - ``make check-timing-top`` in the damaged copy, 21:32, 19.4 s; clean copy PASS in both modes, 29.3 s
   * - IR from the ten taps (``check-ir-top``)
     - four of the five VDD taps moved onto the first, so that ten taps are still counted
     - ``[[fault]]`` ``vdd_taps_stacked``
     - ``VDD worst static drop 134.00 mV, 11.167 %``, then ``check_top_ir: FAIL, static drop over the limit``
     - damage 11.5 s and ``make check-ir-top`` 12.7 s in the damaged copy, 21:30; clean copy PASS (0.643% and 0.695%), 14.2 s
   * - stricter antenna deck (``check-antenna-top``)
     - 100 um of Metal1 on a 0.13 um2 gate with no diode, as the top's GDS (10 um in the clean GDS)
     - ``case-antenna-top``, clean GDS first
     - ``check_top_antenna: FAIL, 7 markers, 0 within a ratio of 220`` (Ant.b on every metal)
     - ``make check-cases``, 21:33
   * - scan shift (``scan-sim``)
     - five chains of two scan flops as the lane's netlist: chain 2 with a broken link, chain 3 listed a flop too long
     - ``case-scan-sim``
     - ``ERROR chain 2: 2 flops, pattern never arrives at scan_out``, ``ERROR chain 3: 3 flops, pattern arrives after 2 clocks``, ``SCAN FAIL 2 of 5 chains``
     - ``make check-cases``, 21:33
   * - four-state reset (``reset-sim``)
     - a copy of the RTL in which ``res_valid`` has lost its reset, given to the script with ``--rtl``
     - ``case-reset-sim``
     - ``ERROR 13800: reset asserted: res_valid x ...``, ``RESET FAIL 19 errors``
     - ``make check-cases``, 21:33
   * - correlation table (``make correlate``)
     - sign-off reports and flow and flat readings of one grade, with the flow's reading of the top's hold path 30 ps from the sign-off (5 ps in the clean case)
     - ``case-correlate``, clean readings first
     - ``correlate_timing: FAIL, 1 of 8 readings over 20 ps from the sign-off``
     - ``make case-correlate``, 22:05 (the script fails on such a reading from this release on; before, it only noted it)
   * - endpoint list (``make endpoints``)
     - the lane's sign-off folder named as a run that does not exist
     - by hand (``ENDPOINT_LANE_SIGNOFF=build/signoff/no_such_run``)
     - ``list_endpoints: FAIL, build/signoff/no_such_run/timing/func/slow_1p08V_125C/sta.tsv is missing``, exit 2
     - ``make endpoints``, 22:12; a list is a report, so this is its only failure (below)
   * - extra-rules clips (``extra-rules-clips``)
     - a Metal2 island under the minimum area, and a missing GDS
     - ``extra-rules-clips-case``, an existing case, now in ``check-cases``
     - ``extra_rules_clips: FAIL, markers of M2.d on the merged layout in clip_1``; ``extra_rules_clips: FAIL, ... missing.gds is missing``
     - ``make check-cases``, 21:33
   * - lane interface DRC (``check-interface-top``)
     - a block whose TopMetal2 fill lies 0.73 um from a 14 um TopMetal2 strap of the top that reaches 5.14 um into its outline (``tests/cases/tm2_fill_edge.py``); the clean layout ends the strap 1 um outside it
     - ``case-interface-top``, clean input first, in ``check-cases``
     - ``check_interface_drc: FAIL, markers TM2Fil.c 8 in 2 window runs``; on release 2.5's top GDS (``6a8a57b5...``), through ``make check-interface-top INTERFACE_GDS=...``: ``check_interface_drc: FAIL, markers TM2Fil.c 754 in 17 window runs``
     - ``make case-interface-top`` and ``make check-interface-top``, 2026-12-28 (run record "Release 2.6")
   * - design-file pair (``scripts/check_design_files.py``)
     - a grade's copy with a bench run that its base lacks
     - ``case-design-files``
     - ``check_design_files: tests/cases/design_grade.json differs from tests/cases/design_base.json beyond the pixel clock: bench``
     - ``make check-cases``, 21:33
   * - case files (``cases-check``)
     - a copy of the project whose ``workload.exp.hex`` has its first line changed
     - ``case-cases-check``
     - ``cases-check: workload.exp.hex differs``
     - ``make check-cases``, 21:33
   * - reset-domain crossings (``check-resets-top``, ``check-resets-lane``)
     - release 2.0's final top netlist against a table of the crossings that release 2.0 handled; seven small netlists and tables in ``tests/cases/reset_domains``
     - by hand on release 2.0's netlist; ``check-resets-case`` for the small cases
     - ``check_reset_domains: FAIL, 17 crossings unlisted, 2 rows matching nothing`` on release 2.0; on the cases ``FAIL, 1 crossing unlisted``, ``FAIL, 2 crossings without the handling of their row`` and the others listed in the cases' note
     - by hand at 21:10 (3.7 s); ``make check-resets-case``, 21:20
   * - lane timing-view arcs (``check-views-lane``)
     - release 2.0's six lane views, which hold the arc ``cfg_write`` to ``cfg_busy``; a tiny view with that arc and a missing view
     - by hand on release 2.0's views; ``check-views-case`` for the tiny ones
     - ``check_lane_views: FAIL, 6 arcs from an input to an output in 6 views``
     - by hand, 21:20; ``make check-views-case``
   * - power breakdown (``power-breakdown``)
     - a small lane run whose power table holds a timer's warning line, one whose groups add up 2 uW over the report's total, one without the ``leakage_w`` column, one with a cell that is neither the kit's nor a macro, and one without the table
     - ``power-breakdown-case``, clean run first
     - ``power_breakdown: FAIL, mismatch: the groups add up to 0.024502 mW, and the sign-off's power_mw is 0.022502 mW (tolerance 0.001 mW)``, and one message for each other case
     - ``make power-breakdown-case`` (release 2.2), about 2 s
   * - register groups (``register-groups``)
     - the power breakdown's small lane run with an activity file, once with a flop in its power table that the netlist lacks and once without one clock pin's activity
     - ``register-groups-case``, clean run first
     - ``register_groups: FAIL, extra_flop: the flip-flops in the tables add up to 0.011501 mW, and the flip-flop rows of the power table to 0.017502 mW (tolerance 0.001 mW)``; ``register_groups: FAIL, no_clock: no activity for valid_q[1]$_DFF_PN0_.CLK``
     - ``make register-groups-case``, 2026-12-27, about 2 s
   * - power window (``power-window``)
     - a configuration whose window starts one clock late at 7.69 ns, and one with no window
     - ``power-window-case``, after the window is derived again from the bench
     - ``power_window: FAIL, 1 configured window times differ from the run`` with ``power.from_ns is 13161.435, the run gives 13153.745``; ``power.from_ns is None, the run gives 13153.745``
     - ``make power-window-case``, 2026-12-27, about 1 minute with the bench build
   * - four-state testbench run (``bench-four-state``)
     - release 2.2's saturation guard put back into a copy of the RTL
     - ``case-bench-four-state``
     - ``edges`` fails with ``OFFSET_0 reads X0000000, expected 00000000`` in window 16
     - ``make case-bench-four-state``, 2026-12-27, about 2 s
   * - correlation of the lanes' register paths (``make correlate``, release 2.4)
     - readings of one grade with the flat reading of ``u_lane2``'s register hold path 30 ps from the sign-off's, and a lane endpoint at a port 100 ps lower in both
     - ``case-correlate``, clean readings first
     - ``correlate_timing: FAIL, 1 of 14 readings over 20 ps from the sign-off``
     - ``make check-cases``, 2026-12-27 (release 2.4 work copy)
   * - lane port budgets (``make check-ports-top``)
     - flat readings with ``in_valid`` 2.5 ns after the mean clock against a budget narrowed to 2.0 ns; a pin without a time; ``out_valid`` 50 ps outside its budget at setup and hold
     - ``case-ports-top``, ``case-ports-unread``, ``case-ports-reference``
     - ``u_lane2/in_valid setup at 130mhz slow: -0.500 ns against its budget``; the unread pin named; ``pin checks outside their budgets: 2, other problems: 0``
     - ``make check-cases``, 2026-12-27, under 1 s each
   * - channels between the lanes (``make check-channels-top``)
     - four blocks of 100 x 50 um with a flop in a channel (a buffer there and a flop beside the lanes in the clean case)
     - ``case-channels-top``, clean case first
     - ``check_top_channels: FAIL, 1 cells of other logic between the lanes``
     - ``make check-cases``, 2026-12-27, under 1 s; release 2.3's top fails it with 181 cells
   * - FIFO registers against a pixel reset (``make reset-x3``)
     - a copy of the RTL in which ``fifo_alive`` takes the reset one edge late
     - ``case-reset-x3``
     - ``SUM_LEVEL, pixel reset at -19.75 ns: OKAY 0x00000000, expected two-cycle ERROR``
     - ``make case-reset-x3``, 2026-12-27, about 2 s
   * - leaving test mode (``make reset-x4``)
     - a copy of the top's netlist with the held request's reset pin tied high; a loaded state without the hang
     - ``case-reset-x4``
     - ``u_ahb_slave.request: Q 1 and RESET_B 1 with both resets held``; ``STATUS answered with response 0``
     - ``make case-reset-x4``, 2026-12-27, about 17 s
   * - each reset at its minimum length (``make reset-minimum``)
     - RTL copies with a FIFO read pointer kept through reset, and with reset synchronizers one stage short
     - ``case-reset-minimum``
     - ``after power-up: SUM_LEVEL: OKAY 0000000c``; ``SUM_LEVEL ... at P+2: OKAY ... expected two-cycle ERROR``
     - ``make case-reset-minimum``, 2026-12-27, about 3 s
   * - top floorplan (``make check-floorplan-top``)
     - a copy of the placed top's DEF with ``res_data_1`` mirrored onto the west edge, and one with ``u_lane1`` and ``u_lane2`` swapped (the unchanged copy first, which passes with 727 items)
     - ``case-floorplan-top``, ``case-floorplan-order``
     - ``FAIL east edge beside u_lane1: 64 of 69 pins elsewhere, such as ['res_data_1[0] on the west edge at (0.36 1698.06) on Metal3']``; ``FAIL u_lane1 lies south of u_lane2, expected u_lane0 at the north to u_lane3 at the south``
     - ``make check-cases``, 2026-12-28, under 2 s each
   * - testbench ``offsets``, history clears close to a mark
     - release 2.4's RTL, whose lanes applied a clear before the marks and line starts of earlier words, and a copy of release 2.5's RTL whose lanes take the clear at their input stage (``tests/cases/clear_at_input.patch``)
     - by hand on release 2.4's RTL at both grades; ``case-bench-clear`` on the copy
     - ``offset window 31, read at line 5293: OFFSET_0 reads 04180000, expected 00000000`` (all seven new clears fail)
     - 2026-12-28, about 2 s each
   * - testbench ``edges``, saturation bits between a mark and its line 1
     - release 2.4's RTL, whose saturation bits changed at the mark, and a copy of release 2.5's RTL that shows the snapshot's bits (``saturation_at_mark.patch``)
     - by hand on release 2.4's RTL; ``case-bench-saturation`` on the copy
     - ``offset window 20, read at line 3721: OFFSET_0 reads 10000000, expected 70000000``
     - 2026-12-28, about 2 s each
   * - testbench ``resets``, ``CONTROL`` writes cut by ``hresetn``
     - release 2.4's RTL, which zeroed the counters and dropped the clear, a copy of release 2.5's RTL that drops it again (``cut_drops_clear.patch``), and a copy whose pixel side acknowledges a request that rises again while the cut write waits for its clear
     - by hand on release 2.4's RTL and the second copy; ``case-bench-control-cut`` on the first copy
     - ``CONTROL write at line 6452 cut 9.5 ns into cycle 3: STATUS reads 00001202 with the counters zeroed, expected 00001000``; for the copy, the threshold read after the release gets the ``STATUS`` word
     - 2026-12-28, about 3 s each

Each of the three planted faults gives the same message as release 2.4's RTL. The copy that acknowledges a second request was run by hand only.

Checks that do not fail
-----------------------

``make endpoints`` reports and never fails on what it measures: the list writes every endpoint under its threshold and exits 0, so it fails only where an input is missing or cannot be read.
``make correlate`` noted every reading more than 20 ps from the sign-off and exited 0 until this release, and release 2.0's own 118 MHz table carried two such notes on the lane's port-to-port setup path (flow -154 ps, flat +2631 ps). It now fails on such a reading, since the agreement within 20 ps is what it is run for, and ``case-correlate`` holds it to that.
No check crashed on its bad input. Apart from the correlation script's failure, no check was edited.

Not run
-------

- The ``[[fault]]`` entries were first run by hand. They then ran in whole sign-off runs with the fault files included: ``faults`` passed in ``arc_lane`` (1 of 1) and ``mekong_arc`` (2 of 2) in release 2.1's release run.
- ``check-antenna-top`` and ``extra-rules-clips`` were not run on the top's GDS, which takes over half an hour. Their cases ran instead.
- The hand runs of ``scan-sim`` and ``check-floorplan-lane`` used the release 2.0 build; both pass on release 2.1's layouts in its release run.

Notes
-----

- Each nested make cost about ten seconds while it expanded the design file lists from ``designs/arc_lane.json`` and ``design.json`` with a shell call at every use. The Makefile now reads them once.
- One slip in the hand runs: the first damage of the lanes' slow parasitics wrote through a link into the real build folder (21:29 to 21:31). The file was written again from the nominal extraction with the project's corner script, and it is byte for byte equal to the flow's own ``final_slow.spef``. The fault's build step now writes a new file and moves it into place, so a link is never written through.
