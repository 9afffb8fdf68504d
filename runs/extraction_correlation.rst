Extraction correlation
======================

Both levels were rebuilt with the routed repair and the final reports on the sign-off's own extraction, at the 118 MHz constraints (8.47 ns), and the sign-off's slack checks were run on each (``signoff run ... --only slack -j 4``).
The top was rebuilt from synthesis, with the RTL of release 1.2 and ``CONTROL`` bit 1.

Cause
-----

The flow extracted with the router's own extractor and timed both corners at the nominal capacitance, while the sign-off extracts with OpenROAD's extractor and scales the capacitance by 1.12 at slow and 0.88 at fast.
The top's ECO kept 0.45 ns of setup in hand for the difference.

We compared the lane's nominal files net by net, on the same layout and with the same rules and resistances.

.. list-table::
   :header-rows: 1

   * - nets (by the sign-off's capacitance)
     - count
     - router's extraction over the sign-off's
   * - under 5 fF
     - 14,103
     - 1.098
   * - 5 to 50 fF
     - 10,101
     - 1.033
   * - over 50 fF
     - 1,263
     - 1.006
   * - clock nets
     - 880
     - 1.058
   * - all
     - 26,347
     - 1.029 (341.9 against 332.4 pF)

Resistance agreed to 0.5%.
The router's file splits the capacitance differently (1.74 times the coupling and 0.68 times the ground capacitance), so the difference lies in how the two extractors count neighbours and pins, and not in a setting.
The router's extraction of its own database and of the DEF gave the same file.
Its options set to OpenROAD's defaults changed nothing, and its older engines still read 1.1% more.
OpenROAD's extractor run on the flow's DEF gave the sign-off's file exactly.

Fix
---

- The routed stages write the DEF and extract it with OpenROAD's extractor as the sign-off runs it, then read a copy a corner with the capacitance unit scaled (1.12 at slow, 0.88 at fast).
- The constraints are read again after each extraction. The port delays count from the mean clock arrival at the time they are read, and without this the top's ECO read its reset recovery 73 ps worse than a fresh session of the same layout.
- Routed repair runs in rounds: extract, stop if setup at slow and hold at fast meet their margins and no limit is broken, else repair limits, setup and hold in place, route the touched nets again. The lane's rounds close its route stage, the top's run in its ECO stage, and both final stages extract the final DEF once more.
- The top's setup margin is now 0. The lane aims for 50 ps of hold, as the top does.

At 118 MHz the lane met its margins before any round, so its DEF is unchanged (same checksum as Release 1.2).
The top needed one round, which mended 5 limit violations and added 7 cells.

.. code-block:: text

   round setup_slow_ns hold_fast_ns limit_violations cells
   0            -0.135        0.089                5 14862
   1             0.003        0.089                0 14869

A repair round on the lane was tried on its routed database with the hold margin raised to 0.1 ns: it added 933 hold buffers, took hold at fast from +0.058 to +0.114 ns and left 0 router violations and 0 antenna nets, with the decap cells in place.

Correlation
-----------

``make correlate`` reads each level's worst setup path at slow and worst hold path at fast from the sign-off.
Before is the Release 1.1 build (run record "Release 1.1"); the top's worst setup path differs between the two builds.

.. list-table::
   :header-rows: 1

   * - level
     - check
     - path
     - flow before / after (ns)
     - flat before / after (ns)
     - sign-off before / after (ns)
   * - lane
     - setup, slow
     - ``u_estimator.rise_below[0]`` to ``u_estimator.final_count[1]``
     - +0.744 / +0.711
     - +0.589 / +0.711
     - +0.712 / +0.712
   * - lane
     - hold, fast
     - ``current_q[1][41]`` to ``u_memories.g_memory[0].u_sram.u_macro``
     - +0.084 / +0.058
     - +0.064 / +0.058
     - +0.058 / +0.058
   * - top
     - setup, slow
     - before ``u_pix_regs.address[4]`` to ``u_pix_regs.rdata[4]``, after ``pix_rst_n`` to ``u_summary_fifo.u_read_reset.second_stage`` (recovery)
     - +0.675 / +0.079
     - +0.172 / +0.079
     - +0.337 / +0.080
   * - top
     - hold, fast
     - before ``u_summary.captured[2][11]`` to ``u_summary.running[3][15]``, after ``u_summary.sector[3]`` to ``u_summary_fifo.g_entry[12].value[38]``
     - +0.117 / +0.089
     - +0.115 / +0.089
     - +0.114 / +0.089

The flow's final report and the flat timing now agree with the sign-off within 1 ps on all four paths.

The top's worst path at sign-off now starts at a port.
Read flat with the source SDC, its input delay counted from a register picked among all of the die's registers, the lanes' own included, and it read +0.545 ns.
The flat reading of ``make correlate`` therefore takes the top's plain functional SDC, whose port delays count from the top's own registers, and reads +0.079 ns.
The flat timing check still reads the source SDC and leaves port paths out.
On the top's worst register path at sign-off (``u_result_merge.res_data[0]`` to ``u_summary.stage_place[0][0]``) the flow, the flat timing and the sign-off all read +0.229 ns.

Open points
-----------

- The flow's own worst setup at the top, +0.055 ns from ``u_summary_fifo.read_binary[2]`` to ``hrdata[27]``, reads +0.117 ns at sign-off, with the same reference register (``u_ahb_slave.request_wdata[15]``). The flow's timer takes that register's clock at its early arrival (0.891 ns, against the late 0.985 ns at sign-off) and credits 33 ps of reconvergence, also with one corner loaded, so outputs timed against a reference pin read about 60 ps worse in the flow and in the flat timing than at sign-off. This is on the safe side and was left as it is.
- The flow's report also counts ``scan_en`` paths in the functional mode, which the sign-off holds at 0 there (+0.003 ns to ``u_ahb_slave.pixel_rdata_held[18]``).
- Only the sign-off's slack check was run, and the flat timing check (``make check-timing-top``, which passes in both modes). The whole sign-off, the landing checks and the 7.69 ns constraints were not run here, so the repair rounds have mended setup only in the top's one round.

Wall times with 8 threads: the lane's route stage 24 s and final stage 15 s, the top's ECO stage 29 s and final stage 8 s. One extraction takes about 12 s at the lane.
