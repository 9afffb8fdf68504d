Flat timing at the ports
========================

The flat timing check (``make check-timing-top``) read -0.039 ns of hold at slow from the pixel data inputs into ``u_band_split``, on release 2.2's final netlists, where the top's sign-off reads +0.180 ns on the same paths.
We traced the difference to the clock arrival that the check counted the port budgets from, and changed the check so that it counts them as the sign-off does.
No layout was changed, and every figure below is from release 2.2's build.

What each applied
-----------------

Both read the same source constraints (``flow/mekong_arc.sdc``), so the budgets themselves agree:

- minimum input delay 0.0 ns on ``pix_data_*``, within the specification's 0.0 ns for ``pix_*``;
- the delay counted from the mean clock arrival at the registers, through the sign-off's ``at_mean_arrival``, which names the register nearest that mean as reference pin;
- propagated clocks at the reference register and at the capturing flop;
- 5% derate, early (0.95) on the launching clock and the data, late (1.05) on the capturing clock, on cells and nets;
- hold uncertainty 0.05 ns and no reconvergence credit;
- the kit's slow libraries (1.08 V, 125 C) and the slow parasitics, whose top file is the sign-off's own slow extraction apart from its date.

The difference is the set of registers the mean is taken over.
The sign-off times the top with the lanes as macros, and the helper leaves macros out, so the mean is over the top's own 2,236 ``pix_clk`` registers: 2.458 ns at slow, midway between early and late.
The flat check read the same SDC with the lanes as netlists, so their registers joined the mean (22,184 in all) and took it down to 2.229 ns.
The register nearest it lies inside ``u_lane0``, and every ``pix_clk`` input delay counted from there: 0.218 ns early for hold at slow and 0.089 ns at fast, and 0.241 ns early for setup at slow.
That made hold at the pixel inputs pessimistic by the same amount, and setup and recovery from them optimistic.
The check printed the hold figure and passed, because only paths between registers decided, and the pixel reset's recovery (+0.262 ns flat, +0.021 ns at sign-off) stayed hidden behind the register figure of +0.163 ns.

The worst path at each corner, side by side (ns):

.. list-table::
   :header-rows: 1

   * - ``pix_data_1[9]`` to ``u_band_split.in_data[73]``, slow
     - flat check before
     - sign-off
     - flat check after
   * - launch edge
     - ``pix_clk`` rise, 0
     - ``pix_clk`` rise, 0
     - ``pix_clk`` rise, 0
   * - reference register
     - ``u_lane0/u_memories.g_memory[2].u_sram.read_data[36]``
     - ``u_summary_fifo.g_entry[14].value[32]``
     - ``u_summary_fifo.g_entry[6].value[8]``
   * - its early clock arrival
     - 2.117
     - 2.335
     - 2.335
   * - input delay
     - 0.000
     - 0.000
     - 0.000
   * - data arrival
     - 2.415
     - 2.633
     - 2.633
   * - capture clock latency, late
     - 2.644
     - 2.643
     - 2.644
   * - uncertainty, library hold
     - 0.050, -0.240
     - 0.050, -0.240
     - 0.050, -0.240
   * - slack
     - -0.039
     - +0.180
     - +0.180

.. list-table::
   :header-rows: 1

   * - ``pix_data_2[4]`` to ``u_band_split.in_data[132]``, fast
     - flat check before
     - sign-off
     - flat check after
   * - reference register
     - ``u_lane0/u_memories.g_memory[2].u_sram.read_data[36]``
     - ``u_summary_fifo.g_entry[9].value[17]``
     - ``u_summary_fifo.g_entry[4].value[33]``
   * - its early clock arrival
     - 0.918
     - 1.007
     - 1.007
   * - data arrival
     - 1.029
     - 1.118
     - 1.118
   * - capture clock latency, late
     - 1.018
     - 1.018
     - 1.018
   * - uncertainty, library hold
     - 0.050, -0.094
     - 0.050, -0.094
     - 0.050, -0.094
   * - slack
     - +0.054
     - +0.143
     - +0.143

The next four at each corner follow the same pattern (slack before, sign-off, after):

.. list-table::
   :header-rows: 1

   * - corner
     - path
     - before
     - sign-off
     - after
   * - slow
     - ``pix_data_1[30]`` to ``in_data[94]``
     - -0.034
     - +0.185
     - +0.185
   * - slow
     - ``pix_data_1[1]`` to ``in_data[65]``
     - -0.031
     - +0.188
     - +0.188
   * - slow
     - ``pix_data_1[13]`` to ``in_data[77]``
     - -0.027
     - +0.192
     - +0.192
   * - slow
     - ``pix_data_2[45]`` to ``in_data[173]``
     - -0.025
     - +0.194
     - +0.193
   * - fast
     - ``pix_data_2[16]`` to ``in_data[144]``
     - +0.066
     - +0.154
     - +0.155
   * - fast
     - ``pix_data_2[26]`` to ``in_data[154]``
     - +0.066
     - +0.154
     - +0.155
   * - fast
     - ``pix_data_2[28]`` to ``in_data[156]``
     - +0.067
     - +0.155
     - +0.156
   * - fast
     - ``pix_data_2[1]`` to ``in_data[129]``
     - +0.067
     - +0.156
     - +0.156

The sign-off column is the sign-off's own constraints of that corner (``effective.sdc`` of the 130 MHz run) read again on its database and parasitics, which gives its reported slacks to 0.1 ps.
The data and capture sides agree within 1 ps in all three readings, and in each the launching clock buffers read 0.905 times the capturing ones (0.95 over 1.05).
There is no real miss at these ports, so no layout change is proposed.

The fix
-------

The check now runs one session a mode and corner, as the sign-off does.
Before each, ``flow/write_sdc.tcl``, the step that writes the hand-off SDC, reads the source SDC on the top's final database with the lanes' views of that corner and its parasitics, and writes plain SDC with the reference registers named.
The flat session reads that file, and refuses an SDC that still calls ``at_mean_arrival``.
Because the budgets are now applied as at sign-off, every endpoint decides, and the check fails with ``flat timing misses at the ports`` where only a port path misses.

Per mode and corner, the plain SDC matches the sign-off's ``effective.sdc`` command for command at both grades, apart from which register is named.
The registers it names sit within 0.3 ps of the sign-off's at their corner, and for ``hclk`` they are the same registers.

Results
-------

Over all endpoints, release 2.2 (ns):

.. list-table::
   :header-rows: 1

   * - grade and mode
     - corner
     - setup before / after
     - hold before / after
     - top sign-off setup / hold
   * - 130 MHz, func
     - slow
     - +0.163 / +0.021
     - -0.039 / +0.180
     - +0.021 / +0.180
   * - 130 MHz, func
     - fast
     - +1.999 / +1.997
     - +0.054 / +0.097
     - +1.997 / +0.120
   * - 118 MHz, func
     - slow
     - +0.820 / +0.801
     - -0.039 / +0.180
     - +0.801 / +0.180
   * - 118 MHz, func
     - fast
     - +2.779 / +2.777
     - +0.054 / +0.097
     - +2.777 / +0.120
   * - shift and capture
     - slow
     - +15.165 / +14.924
     - -0.039 / +0.180
     - +14.922 / +0.180
   * - shift and capture
     - fast
     - +19.596 / +19.498
     - +0.054 / +0.097
     - +19.497 / +0.120

Hold at fast after the fix is the lane's own memory address path (``u_lane3/memory_address[1][2]``, +0.097 ns, the lane sign-off's figure), which the top's sign-off sees only as a view.
The figures between registers did not move (func setup +0.163 ns at 130 MHz and +0.919 ns at 118 MHz, hold +0.220 ns at slow and +0.097 ns at fast).
The 118 MHz rows come from the check run with ``PIXEL_PERIOD=8.47 PIXEL_SETUP_UNCERTAINTY=0.255`` in its environment, since the make target times the layout's own grade.

The flat readings after the fix agree with the sign-off's per endpoint on every path that starts or ends at a top port, apart from two differences of the layout tool's timer, both on the safe side:

- Output delays read up to 0.221 ns lower than at sign-off at slow and 0.096 ns at fast, setup and hold alike (``scan_out[21]`` from ``u_result_merge.id_delay[26]``, setup +0.582 against +0.802 ns), from the timer's handling of a reference pin on an output.
- Nine of 345 input hold paths read lower at slow (one of 326 at fast), by up to 55 ps on ``pix_valid`` to ``u_band_split.in_word[2]``, where ``sg13g2_a221oi_1`` ``_09898_`` reads 0.069 ns from A1 against 0.120 ns in the sign-off's timer. The top's own database gives the same 0.069 ns in the layout tool, so this is not a flat effect.

Every other input path agrees within 1.3 ps at both corners.

Checks on bad inputs
--------------------

The sign-off's ``lane_slow_capacitance_raised`` fault still fails the check with its message, and a clean copy passes every mode and corner:

.. code-block:: text

   func    slow  all endpoints:  setup_wns_ns  -1.571 setup_tns_ns  -455.404 hold_wns_ns   0.133 hold_tns_ns     0.000
   func    slow  register paths: setup_wns_ns  -1.571 hold_wns_ns   0.133
   check_top_timing: FAIL, flat timing misses between registers in mode func at slow

The fault was run by hand in a copy and then by ``signoff run signoff/mekong_arc.toml --only faults`` (both faults pass, 33 s).
Its list of needed files gains the top's database and the lane's slow and fast corner views.
Given the source SDC, the check stops with ``flow/mekong_arc.sdc picks its reference registers itself, give the plain SDC of mode func at slow``.
``make check-timing-top`` takes 21 s with four threads.

Not run
-------

No layout stage, no whole sign-off and no ``--only timing`` run was made, because the sign-off's own folders of release 2.2 were read as they stand.
``make correlate`` still reads the hand-off SDC, whose reference register is picked at slow only; at fast it sits 17 ps after the mean of the top's registers, which its flat reading would show on a port path.
