Lane power in the window, release 2.2 layouts
=============================================

Written by ``make power-breakdown POWER_RUNS="arc_lane arc_lane_130mhz"`` (``scripts/power_breakdown.py``) from the baseline runs of release 2.3: release 2.2's lane layout (sources of 5237d50) measured by ``signoff run ... --only power,ir`` with the power check reading the full-line-rate window of the workload run. Copied here unedited below this line. The top's baseline run counted each lane at the lane run's figure (``power.macro_mw``), which the script does not take, so the top's own groups are given in the release 2.3 record from the run's figures.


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
     - 31.240
     - 0.002
     - 31.242
     - 40.9
   * - Registers
     - 4981
     - 28.885
     - 0.004
     - 28.888
     - 37.8
   * - Clock network
     - 957
     - 7.051
     - 0.000
     - 7.051
     - 9.2
   * - Combinational logic
     - 139713
     - 9.262
     - 0.034
     - 9.295
     - 12.2
   * - **Total**
     - 145655
     - 76.438
     - 0.039
     - 76.477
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
     - 76.477
     - 76.477
     - -0.000
     - the groups above
   * - macros
     - ``macro_power_mw``
     - 31.242
     - 31.242
     - +0.000
     - memories and hardened lanes
   * - registers
     - ``sequential_power_mw``
     - 28.888
     - 28.888
     - +0.000
     - the same instances
   * - clock network
     - ``clock_power_mw``
     - 7.051
     - 7.051
     - -0.000
     - the same instances
   * - combinational logic
     - ``combinational_power_mw``
     - 9.295
     - 9.295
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
     - 34.409
     - 0.002
     - 34.411
     - 40.9
   * - Registers
     - 4981
     - 31.815
     - 0.004
     - 31.818
     - 37.8
   * - Clock network
     - 957
     - 7.766
     - 0.000
     - 7.766
     - 9.2
   * - Combinational logic
     - 139713
     - 10.201
     - 0.034
     - 10.235
     - 12.2
   * - **Total**
     - 145655
     - 84.191
     - 0.039
     - 84.230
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
     - 84.230
     - 84.230
     - -0.000
     - the groups above
   * - macros
     - ``macro_power_mw``
     - 34.411
     - 34.411
     - +0.000
     - memories and hardened lanes
   * - registers
     - ``sequential_power_mw``
     - 31.818
     - 31.818
     - +0.000
     - the same instances
   * - clock network
     - ``clock_power_mw``
     - 7.766
     - 7.766
     - -0.000
     - the same instances
   * - combinational logic
     - ``combinational_power_mw``
     - 10.235
     - 10.235
     - +0.000
     - the same instances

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
     - ``u_window``, ``rotation``, ``current_q``, ``current_q1``, ``current_q10``, ``slot``, ``slot_pointer``, ``g_slot``, ``pixel_q``, ``valid_q``, ``line_q``, ``sector_q``, ``word_q``, ``sample_q``, ``ref_ok_q``, ``arm_q``, ``memory_q``, ``toggle_q``, ``g_stage_gate``, ``out_data``, ``out_defects``, ``spare_*``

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
     - 31.242
     - 2.659
     - 0.681
     - 1.966
     - 36.548
     - 47.8
     - 33.902
     - 2.647
   * - SAD bank
     - 0.000
     - 4.382
     - 0.997
     - 1.696
     - 7.075
     - 9.3
     - 4.382
     - 2.693
   * - Offset estimator
     - 0.000
     - 1.122
     - 0.396
     - 0.208
     - 1.726
     - 2.3
     - 1.122
     - 0.604
   * - Interpolation
     - 0.000
     - 3.516
     - 0.752
     - 2.407
     - 6.675
     - 8.7
     - 3.516
     - 3.159
   * - Median and threshold
     - 0.000
     - 1.434
     - 0.537
     - 1.015
     - 2.985
     - 3.9
     - 1.434
     - 1.552
   * - Window and control
     - 0.000
     - 15.776
     - 3.688
     - 2.003
     - 21.467
     - 28.1
     - 15.776
     - 5.691
   * - **Total**
     - 31.242
     - 28.888
     - 7.051
     - 9.295
     - 76.477
     - 100.0
     - 60.130
     - 16.346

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
     - 34.411
     - 2.929
     - 0.750
     - 2.165
     - 40.255
     - 47.8
     - 37.340
     - 2.915
   * - SAD bank
     - 0.000
     - 4.826
     - 1.099
     - 1.868
     - 7.792
     - 9.3
     - 4.826
     - 2.966
   * - Offset estimator
     - 0.000
     - 1.236
     - 0.436
     - 0.229
     - 1.901
     - 2.3
     - 1.236
     - 0.665
   * - Interpolation
     - 0.000
     - 3.873
     - 0.828
     - 2.651
     - 7.352
     - 8.7
     - 3.873
     - 3.479
   * - Median and threshold
     - 0.000
     - 1.579
     - 0.592
     - 1.117
     - 3.288
     - 3.9
     - 1.579
     - 1.709
   * - Window and control
     - 0.000
     - 17.376
     - 4.062
     - 2.203
     - 23.641
     - 28.1
     - 17.376
     - 6.265
   * - **Total**
     - 34.411
     - 31.818
     - 7.766
     - 10.235
     - 84.230
     - 100.0
     - 66.229
     - 18.001
