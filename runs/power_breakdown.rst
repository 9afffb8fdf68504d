Workload power by group and unit
================================

Written by ``make power-breakdown`` (``scripts/power_breakdown.py``) in the release 2.2 run of commit 5237d50, from its four sign-off runs, and copied here unedited below this line.

These tables split the sign-off's workload power of the lane (``arc_lane``) and the top (``mekong_arc``) at both
speed grades.
They are written by ``make power-breakdown`` from each sign-off run's own power table (``power/instances.tsv``),
so they carry its typical corner, the workload's activity and the run's own parasitics.
Every group table adds up to the sign-off's total within 0.001 mW, or the script fails.

Groups
------

The group of an instance is decided in this order:

- Memories are the SRAM macros, the cells of the run's macro Liberty files with power of their own.
- Hardened lanes, at the top, count with the power of the lane's own run, which the top's report names and hashes.
  Their dynamic and leakage parts are that run's.
- Registers are the instances in the sign-off's ``GROUP sequential`` lines (``power/clocks.log``) that are not
  macros. Each must also be a flop or latch of the kit, scan flops included.
- The clock network is the sign-off's ``GROUP clock`` lines (tree buffers and inverters, clock gates and every
  other cell whose output carries a clock), the kit's clock gates by cell name, and any other cell with an
  input on a clock net of the final netlist (``layout/final.v``).
  A clock net is a clock source or a net driven by such a cell.
- Combinational logic is every other standard cell. Fill, decap, tap and antenna cells are in it and are
  noted under each table.

Dynamic power is the internal and switching power together.
Each table is followed by the sign-off's own group figures.
The sign-off's clock figure is its ``GROUP clock`` lines alone, and its sequential figure leaves the macros out.
At the top, the lanes' clock trees, registers and memories are in the sign-off's macro figure, so the top's
tables also give the chip with each lane opened into the groups of its own run.

arc_lane (clk at 8.47 ns)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - instances
     - dynamic (mW)
     - leakage (mW)
     - total (mW)
     - share (%)
   * - Memories (SRAM macros)
     - 4
     - 11.721
     - 0.002
     - 11.722
     - 28.6
   * - Registers
     - 4981
     - 18.810
     - 0.003
     - 18.814
     - 46.0
   * - Clock network
     - 957
     - 5.019
     - 0.000
     - 5.019
     - 12.3
   * - Combinational logic
     - 139713
     - 5.328
     - 0.034
     - 5.362
     - 13.1
   * - **Total**
     - 145655
     - 40.878
     - 0.039
     - 40.917
     - 100.0

Combinational logic holds 119140 fill, decap, tap and antenna cells with 0.031 mW, 0.031 mW of it leakage.

Against the sign-off's figures:

.. list-table::
   :header-rows: 1

   * - group
     - sign-off figure
     - sign-off (mW)
     - breakdown (mW)
     - difference (uW)
     - breakdown holds
   * - total
     - ``power_mw``
     - 40.917
     - 40.917
     - -0.000
     - the groups above
   * - macros
     - ``macro_power_mw``
     - 11.722
     - 11.722
     - +0.000
     - memories and hardened lanes
   * - registers
     - ``sequential_power_mw``
     - 18.814
     - 18.814
     - +0.000
     - the same instances
   * - clock network
     - ``clock_power_mw``
     - 5.019
     - 5.019
     - -0.000
     - the same instances
   * - combinational logic
     - ``combinational_power_mw``
     - 5.362
     - 5.362
     - +0.000
     - the same instances

arc_lane_130mhz (clk at 7.69 ns)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - instances
     - dynamic (mW)
     - leakage (mW)
     - total (mW)
     - share (%)
   * - Memories (SRAM macros)
     - 4
     - 12.869
     - 0.002
     - 12.870
     - 28.6
   * - Registers
     - 4981
     - 20.687
     - 0.003
     - 20.691
     - 46.0
   * - Clock network
     - 957
     - 5.522
     - 0.000
     - 5.523
     - 12.3
   * - Combinational logic
     - 139713
     - 5.858
     - 0.034
     - 5.892
     - 13.1
   * - **Total**
     - 145655
     - 44.936
     - 0.039
     - 44.975
     - 100.0

Combinational logic holds 119140 fill, decap, tap and antenna cells with 0.031 mW, 0.031 mW of it leakage.

Against the sign-off's figures:

.. list-table::
   :header-rows: 1

   * - group
     - sign-off figure
     - sign-off (mW)
     - breakdown (mW)
     - difference (uW)
     - breakdown holds
   * - total
     - ``power_mw``
     - 44.975
     - 44.975
     - -0.000
     - the groups above
   * - macros
     - ``macro_power_mw``
     - 12.870
     - 12.870
     - +0.000
     - memories and hardened lanes
   * - registers
     - ``sequential_power_mw``
     - 20.691
     - 20.691
     - +0.000
     - the same instances
   * - clock network
     - ``clock_power_mw``
     - 5.523
     - 5.523
     - +0.000
     - the same instances
   * - combinational logic
     - ``combinational_power_mw``
     - 5.892
     - 5.892
     - +0.000
     - the same instances

mekong_arc (pix_clk at 8.47 ns)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - instances
     - dynamic (mW)
     - leakage (mW)
     - total (mW)
     - share (%)
   * - Hardened lanes, 4 x arc_lane at 40.917 mW
     - 4
     - 163.512
     - 0.156
     - 163.667
     - 95.1
   * - Memories (SRAM macros)
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - Registers
     - 2412
     - 5.129
     - 0.002
     - 5.131
     - 3.0
   * - Clock network
     - 561
     - 2.578
     - 0.000
     - 2.578
     - 1.5
   * - Combinational logic
     - 140475
     - 0.703
     - 0.057
     - 0.759
     - 0.4
   * - **Total**
     - 143452
     - 171.922
     - 0.214
     - 172.136
     - 100.0

Combinational logic holds 130716 fill, decap, tap and antenna cells with 0.056 mW, 0.056 mW of it leakage. The clock network holds 4 cells outside the sign-off's clock group (4 sg13g2_antennanp) with -62.801 pW.

Against the sign-off's figures:

.. list-table::
   :header-rows: 1

   * - group
     - sign-off figure
     - sign-off (mW)
     - breakdown (mW)
     - difference (uW)
     - breakdown holds
   * - total
     - ``power_mw``
     - 172.136
     - 172.136
     - -0.000
     - the groups above
   * - macros
     - ``macro_power_mw``
     - 163.667
     - 163.667
     - +0.000
     - memories and hardened lanes
   * - registers
     - ``sequential_power_mw``
     - 5.131
     - 5.131
     - +0.000
     - the same instances
   * - clock network
     - ``clock_power_mw``
     - 2.578
     - 2.578
     - -0.000
     - the same, and 4 cells on clock nets
   * - combinational logic
     - ``combinational_power_mw``
     - 0.759
     - 0.759
     - +0.000
     - the same, less those 4 cells

With each lane opened into the groups of its own run:

.. list-table::
   :header-rows: 1

   * - group
     - top (mW)
     - lanes (mW)
     - chip (mW)
     - share (%)
   * - Memories (SRAM macros)
     - 0.000
     - 46.890
     - 46.890
     - 27.2
   * - Registers
     - 5.131
     - 75.255
     - 80.386
     - 46.7
   * - Clock network
     - 2.578
     - 20.076
     - 22.655
     - 13.2
   * - Combinational logic
     - 0.759
     - 21.446
     - 22.206
     - 12.9
   * - **Total**
     - 8.469
     - 163.667
     - 172.136
     - 100.0

mekong_arc_130mhz (pix_clk at 7.69 ns)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - instances
     - dynamic (mW)
     - leakage (mW)
     - total (mW)
     - share (%)
   * - Hardened lanes, 4 x arc_lane at 44.975 mW
     - 4
     - 179.746
     - 0.156
     - 179.901
     - 95.1
   * - Memories (SRAM macros)
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - Registers
     - 2412
     - 5.612
     - 0.002
     - 5.614
     - 3.0
   * - Clock network
     - 561
     - 2.819
     - 0.000
     - 2.819
     - 1.5
   * - Combinational logic
     - 140475
     - 0.772
     - 0.057
     - 0.829
     - 0.4
   * - **Total**
     - 143452
     - 188.948
     - 0.214
     - 189.163
     - 100.0

Combinational logic holds 130716 fill, decap, tap and antenna cells with 0.056 mW, 0.056 mW of it leakage. The clock network holds 4 cells outside the sign-off's clock group (4 sg13g2_antennanp) with -70.924 pW.

Against the sign-off's figures:

.. list-table::
   :header-rows: 1

   * - group
     - sign-off figure
     - sign-off (mW)
     - breakdown (mW)
     - difference (uW)
     - breakdown holds
   * - total
     - ``power_mw``
     - 189.163
     - 189.163
     - -0.000
     - the groups above
   * - macros
     - ``macro_power_mw``
     - 179.901
     - 179.901
     - +0.000
     - memories and hardened lanes
   * - registers
     - ``sequential_power_mw``
     - 5.614
     - 5.614
     - +0.000
     - the same instances
   * - clock network
     - ``clock_power_mw``
     - 2.819
     - 2.819
     - -0.000
     - the same, and 4 cells on clock nets
   * - combinational logic
     - ``combinational_power_mw``
     - 0.829
     - 0.829
     - +0.000
     - the same, less those 4 cells

With each lane opened into the groups of its own run:

.. list-table::
   :header-rows: 1

   * - group
     - top (mW)
     - lanes (mW)
     - chip (mW)
     - share (%)
   * - Memories (SRAM macros)
     - 0.000
     - 51.481
     - 51.481
     - 27.2
   * - Registers
     - 5.614
     - 82.763
     - 88.377
     - 46.7
   * - Clock network
     - 2.819
     - 22.091
     - 24.910
     - 13.2
   * - Combinational logic
     - 0.829
     - 23.566
     - 24.395
     - 12.9
   * - **Total**
     - 9.261
     - 179.901
     - 189.163
     - 100.0

Lane units
----------

Registers, memories and named logic go to the unit that their name begins with:

.. list-table::
   :header-rows: 1

   * - unit
     - names
   * - Memories
     - ``u_memories``, ``memory_address``, ``memory_enable``, ``memory_write``
   * - SAD bank
     - ``u_sad_bank``
   * - Offset estimator
     - ``u_estimator``, ``offset``, ``offset_valid``, ``clear_pending``
   * - Interpolation
     - ``g_interpolator``
   * - Median and threshold
     - ``median_q``, ``u_thresholds``, ``result_q``, ``flags_q``
   * - Window and control
     - ``u_window``, ``rotation``, ``current_q``, ``valid_q``, ``line_q``, ``sector_q``, ``word_q``, ``sample_q``, ``ref_ok_q``, ``arm_q``, ``memory_q``, ``toggle_q``, ``g_stage_gate``, ``out_data``, ``out_defects``, ``spare_*``

The threshold comparison (``above`` and ``below`` against each pixel's limit) is made in ``u_residual``, so the
residual goes with the median and the thresholds.
The median (``g_median``) and the residual are combinational and keep no name in the netlist.
Their logic is placed by the cone rule below, and its cones end in ``median_q``, ``result_q`` and ``flags_q``.
The other cells have names given by synthesis or the layout tools and are placed by connectivity in the final
netlist:

- A clock network cell goes to the units of the register and memory clock pins that it reaches through the
  tree, in proportion to their count. Clock gates go by this rule too, even where they are named.
- A logic cell goes to the units of the input pins that its combinational fan-out cone reaches on registers,
  memories, named cells and the clock network, in proportion to their count.
  The pin of a clock gate is split as the gate is.
  A cone that reaches only output ports is traced back to the registers that feed it.
  A cell with no output (an antenna diode) takes the cone of the net it sits on.
- Fill, decap and tap cells have no signal pins and go to window and control, as does any cell whose cones
  reach nothing.

The columns "by name" and "by rule" give how much of each unit was placed each way.

arc_lane (clk at 8.47 ns)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - memories (mW)
     - registers (mW)
     - clock (mW)
     - logic (mW)
     - total (mW)
     - share (%)
     - by name (mW)
     - by rule (mW)
   * - Memories
     - 11.722
     - 2.079
     - 0.681
     - 1.131
     - 15.613
     - 38.2
     - 13.802
     - 1.812
   * - SAD bank
     - 0.000
     - 2.650
     - 0.603
     - 0.976
     - 4.228
     - 10.3
     - 2.650
     - 1.578
   * - Offset estimator
     - 0.000
     - 1.064
     - 0.396
     - 0.120
     - 1.579
     - 3.9
     - 1.064
     - 0.516
   * - Interpolation
     - 0.000
     - 2.127
     - 0.439
     - 1.382
     - 3.948
     - 9.6
     - 2.127
     - 1.821
   * - Median and threshold
     - 0.000
     - 1.001
     - 0.421
     - 0.588
     - 2.009
     - 4.9
     - 1.001
     - 1.008
   * - Window and control
     - 0.000
     - 9.893
     - 2.481
     - 1.165
     - 13.539
     - 33.1
     - 9.893
     - 3.645
   * - **Total**
     - 11.722
     - 18.814
     - 5.019
     - 5.362
     - 40.917
     - 100.0
     - 30.536
     - 10.381

arc_lane_130mhz (clk at 7.69 ns)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - memories (mW)
     - registers (mW)
     - clock (mW)
     - logic (mW)
     - total (mW)
     - share (%)
     - by name (mW)
     - by rule (mW)
   * - Memories
     - 12.870
     - 2.288
     - 0.750
     - 1.243
     - 17.151
     - 38.1
     - 15.158
     - 1.993
   * - SAD bank
     - 0.000
     - 2.913
     - 0.663
     - 1.073
     - 4.649
     - 10.3
     - 2.913
     - 1.736
   * - Offset estimator
     - 0.000
     - 1.172
     - 0.436
     - 0.131
     - 1.739
     - 3.9
     - 1.172
     - 0.568
   * - Interpolation
     - 0.000
     - 2.338
     - 0.482
     - 1.520
     - 4.341
     - 9.7
     - 2.338
     - 2.002
   * - Median and threshold
     - 0.000
     - 1.101
     - 0.463
     - 0.646
     - 2.210
     - 4.9
     - 1.101
     - 1.109
   * - Window and control
     - 0.000
     - 10.879
     - 2.729
     - 1.278
     - 14.885
     - 33.1
     - 10.879
     - 4.007
   * - **Total**
     - 12.870
     - 20.691
     - 5.523
     - 5.892
     - 44.975
     - 100.0
     - 33.561
     - 11.414
