Workload power by group and unit
================================

Written by ``make power-breakdown`` (``scripts/power_breakdown.py``) in the release 2.3 run of commit 1848393, from its four sign-off runs, each reading the full-line-rate window of the workload run, and copied here unedited below this line.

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
     - 29.420
     - 0.002
     - 29.421
     - 42.9
   * - Registers
     - 5042
     - 23.803
     - 0.004
     - 23.807
     - 34.7
   * - Clock network
     - 980
     - 6.057
     - 0.000
     - 6.057
     - 8.8
   * - Combinational logic
     - 138816
     - 9.280
     - 0.033
     - 9.313
     - 13.6
   * - **Total**
     - 144842
     - 68.559
     - 0.039
     - 68.598
     - 100.0

Combinational logic holds 116294 fill, decap, tap and antenna cells with 0.030 mW, 0.030 mW of it leakage.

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
     - 68.598
     - 68.598
     - -0.000
     - the groups above
   * - macros
     - ``macro_power_mw``
     - 29.421
     - 29.421
     - +0.000
     - memories and hardened lanes
   * - registers
     - ``sequential_power_mw``
     - 23.807
     - 23.807
     - +0.000
     - the same instances
   * - clock network
     - ``clock_power_mw``
     - 6.057
     - 6.057
     - -0.000
     - the same instances
   * - combinational logic
     - ``combinational_power_mw``
     - 9.313
     - 9.313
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
     - 32.403
     - 0.002
     - 32.405
     - 42.9
   * - Registers
     - 5042
     - 26.217
     - 0.004
     - 26.221
     - 34.7
   * - Clock network
     - 980
     - 6.671
     - 0.000
     - 6.671
     - 8.8
   * - Combinational logic
     - 138816
     - 10.221
     - 0.033
     - 10.254
     - 13.6
   * - **Total**
     - 144842
     - 75.513
     - 0.039
     - 75.552
     - 100.0

Combinational logic holds 116294 fill, decap, tap and antenna cells with 0.030 mW, 0.030 mW of it leakage.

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
     - 75.552
     - 75.552
     - -0.000
     - the groups above
   * - macros
     - ``macro_power_mw``
     - 32.405
     - 32.405
     - +0.000
     - memories and hardened lanes
   * - registers
     - ``sequential_power_mw``
     - 26.221
     - 26.221
     - +0.000
     - the same instances
   * - clock network
     - ``clock_power_mw``
     - 6.671
     - 6.671
     - -0.000
     - the same instances
   * - combinational logic
     - ``combinational_power_mw``
     - 10.254
     - 10.254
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
   * - Hardened lanes, 4 x arc_lane at 68.598 mW
     - 4
     - 274.236
     - 0.154
     - 274.391
     - 96.1
   * - Memories (SRAM macros)
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - Registers
     - 2412
     - 5.880
     - 0.002
     - 5.882
     - 2.1
   * - Clock network
     - 598
     - 3.481
     - 0.000
     - 3.482
     - 1.2
   * - Combinational logic
     - 141212
     - 1.714
     - 0.056
     - 1.771
     - 0.6
   * - **Total**
     - 144226
     - 285.312
     - 0.212
     - 285.525
     - 100.0

Combinational logic holds 130419 fill, decap, tap and antenna cells with 0.055 mW, 0.055 mW of it leakage. The clock network holds 5 cells outside the sign-off's clock group (5 sg13g2_antennanp) with -80.923 pW.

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
     - 285.525
     - 285.525
     - -0.000
     - the groups above
   * - macros
     - ``macro_power_mw``
     - 274.391
     - 274.391
     - +0.000
     - memories and hardened lanes
   * - registers
     - ``sequential_power_mw``
     - 5.882
     - 5.882
     - +0.000
     - the same instances
   * - clock network
     - ``clock_power_mw``
     - 3.482
     - 3.482
     - -0.000
     - the same, and 5 cells on clock nets
   * - combinational logic
     - ``combinational_power_mw``
     - 1.771
     - 1.771
     - +0.000
     - the same, less those 5 cells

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
     - 117.684
     - 117.684
     - 41.2
   * - Registers
     - 5.882
     - 95.226
     - 101.108
     - 35.4
   * - Clock network
     - 3.482
     - 24.229
     - 27.710
     - 9.7
   * - Combinational logic
     - 1.771
     - 37.251
     - 39.022
     - 13.7
   * - **Total**
     - 11.134
     - 274.391
     - 285.525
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
   * - Hardened lanes, 4 x arc_lane at 75.552 mW
     - 4
     - 302.052
     - 0.154
     - 302.206
     - 96.1
   * - Memories (SRAM macros)
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - Registers
     - 2412
     - 6.444
     - 0.002
     - 6.445
     - 2.1
   * - Clock network
     - 598
     - 3.802
     - 0.000
     - 3.802
     - 1.2
   * - Combinational logic
     - 141212
     - 1.887
     - 0.056
     - 1.944
     - 0.6
   * - **Total**
     - 144226
     - 314.185
     - 0.212
     - 314.397
     - 100.0

Combinational logic holds 130419 fill, decap, tap and antenna cells with 0.055 mW, 0.055 mW of it leakage. The clock network holds 5 cells outside the sign-off's clock group (5 sg13g2_antennanp) with -91.322 pW.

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
     - 314.397
     - 314.397
     - -0.000
     - the groups above
   * - macros
     - ``macro_power_mw``
     - 302.206
     - 302.206
     - +0.000
     - memories and hardened lanes
   * - registers
     - ``sequential_power_mw``
     - 6.445
     - 6.445
     - +0.000
     - the same instances
   * - clock network
     - ``clock_power_mw``
     - 3.802
     - 3.802
     - -0.000
     - the same, and 5 cells on clock nets
   * - combinational logic
     - ``combinational_power_mw``
     - 1.944
     - 1.944
     - +0.000
     - the same, less those 5 cells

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
     - 129.620
     - 129.620
     - 41.2
   * - Registers
     - 6.445
     - 104.883
     - 111.329
     - 35.4
   * - Clock network
     - 3.802
     - 26.686
     - 30.488
     - 9.7
   * - Combinational logic
     - 1.944
     - 41.016
     - 42.960
     - 13.7
   * - **Total**
     - 12.191
     - 302.206
     - 314.397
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
     - 29.421
     - 2.419
     - 0.658
     - 1.246
     - 33.743
     - 49.2
     - 31.840
     - 1.903
   * - SAD bank
     - 0.000
     - 4.384
     - 0.981
     - 1.672
     - 7.038
     - 10.3
     - 4.384
     - 2.654
   * - Offset estimator
     - 0.000
     - 0.374
     - 0.252
     - 0.031
     - 0.657
     - 1.0
     - 0.374
     - 0.283
   * - Interpolation
     - 0.000
     - 3.611
     - 0.687
     - 2.333
     - 6.631
     - 9.7
     - 3.611
     - 3.021
   * - Median and threshold
     - 0.000
     - 1.256
     - 0.440
     - 1.252
     - 2.947
     - 4.3
     - 1.256
     - 1.691
   * - Window and control
     - 0.000
     - 11.764
     - 3.039
     - 2.779
     - 17.582
     - 25.6
     - 11.764
     - 5.818
   * - **Total**
     - 29.421
     - 23.807
     - 6.057
     - 9.313
     - 68.598
     - 100.0
     - 53.228
     - 15.370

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
     - 32.405
     - 2.664
     - 0.724
     - 1.372
     - 37.165
     - 49.2
     - 35.069
     - 2.096
   * - SAD bank
     - 0.000
     - 4.829
     - 1.081
     - 1.842
     - 7.752
     - 10.3
     - 4.829
     - 2.923
   * - Offset estimator
     - 0.000
     - 0.412
     - 0.278
     - 0.034
     - 0.723
     - 1.0
     - 0.412
     - 0.312
   * - Interpolation
     - 0.000
     - 3.977
     - 0.757
     - 2.570
     - 7.304
     - 9.7
     - 3.977
     - 3.327
   * - Median and threshold
     - 0.000
     - 1.383
     - 0.484
     - 1.379
     - 3.246
     - 4.3
     - 1.383
     - 1.863
   * - Window and control
     - 0.000
     - 12.957
     - 3.347
     - 3.058
     - 19.361
     - 25.6
     - 12.957
     - 6.405
   * - **Total**
     - 32.405
     - 26.221
     - 6.671
     - 10.254
     - 75.552
     - 100.0
     - 58.626
     - 16.925
