Lane port budgets
=================

Every port of ``arc_lane`` is timed against the mean clock arrival at the lane's registers, at the slow corner (1.08 V, 125 C) with 5% derates.
One lane layout serves both speed grades, so the budgets are derived once, at the harder grade.
At 7.69 ns with 0.231 ns of setup uncertainty a path that crosses the lane's edge has 7.459 ns in all.
The budget of a port is the part of that time spent outside the lane, and is the delay that the lane's constraints set on it.
Both lane configurations read the same delays, so at 118 MHz every lane port path has 0.756 ns more than it was built for.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - outside (max)
     - left to the lane
   * - ``in_*``, ``edge_north``, ``edge_south``, ``cfg_write``
     - in
     - 3.7 ns
     - 3.759 ns, port to first register
   * - ``rst_n``
     - in
     - 2.5 ns
     - 4.959 ns, port to every flop's clear, recovery included
   * - ``cfg_address``, ``cfg_wdata``
     - in
     - 4.2 ns
     - 3.259 ns, port to the threshold and read registers
   * - ``cfg_rdata``
     - out
     - 4.5 ns
     - 2.959 ns, read register to port
   * - ``cfg_busy``
     - out
     - 3.0 ns
     - 4.459 ns from a register, 0.759 ns from ``cfg_write``
   * - ``out_*``
     - out
     - 4.0 ns
     - 3.459 ns, last register to port
   * - ``stat_*``
     - out
     - 2.5 ns
     - 4.959 ns, register to port
   * - ``halo_n_in``, ``halo_s_in``
     - in
     - 3.8 ns
     - 3.659 ns
   * - ``halo_n_out``, ``halo_s_out``
     - out
     - 3.8 ns
     - 3.659 ns
   * - ``scan_in``, ``scan_out``
     - in, out
     - 45% of the period
     - 55% of the period less uncertainty

Minimum delays are 0 on every port, so hold at the lane's edge is checked as if the outside added nothing.
Every input is driven by ``sg13g2_buf_4`` and every port is loaded with 20 fF, as at the top.

Derivation
----------

Each budget splits the 7.459 ns so that the lane and the top keep about the same margin over what their side of the path took in release 1.2.
We read the lane's side from its own sign-off, where every port had 3.0 ns outside (2.5 and 1.5 ns on the configuration port), and the top's side from the top's sign-off, as the total less the lane's side.

.. list-table::
   :header-rows: 1

   * - ports
     - lane's side in release 1.2
     - top's side in release 1.2
     - budget
   * - ``in_``
     - 3.08 ns (``in_word`` to the memory address registers)
     - 3.05 ns (``in_index`` from the sequencer to lane 3)
     - 3.7 ns
   * - ``rst_n``
     - 3.52 ns (recovery at ``current_q``)
     - about 1.0 ns from the lane's own reset stage (clock to output, test bypass mux, 300 um of wire)
     - 2.5 ns
   * - ``cfg_address``, ``cfg_wdata``
     - about 2.8 ns
     - about 4.4 ns (the register port's write data to lane 3)
     - 4.2 ns
   * - ``out_``
     - 2.56 ns (``out_data``)
     - 3.61 ns (``out_valid`` of lane 0 to the alignment check)
     - 4.0 ns
   * - ``stat_``
     - 3.28 ns (``stat_offset``)
     - 0.54 ns
     - 2.5 ns

The ``in_`` group leaves the top's west port registers and its sequencer in the west strip, and the pins sit in the middle of the lane's west edge.
The top's longest share is the run from the sequencer down the strip to lane 3.

``rst_n`` is driven by the lane's own reset stage (``u_lane0_reset`` to ``u_lane3_reset``) in the west strip, which the placer pulls to the lane's pin.
Inside the lane it clears every flop directly, so the lane keeps most of the period for its reset tree across the 3.3 mm lane and the recovery check at the far end.
In release 1.2 one synchronizer in the middle of the west strip drove all four lanes, and its share was about 4.2 ns.

The threshold read leaves a register inside the lane, valid one clock after ``cfg_address`` changes.
``cfg_address`` and ``cfg_wdata`` come from the register port's shared registers, whose longest run is to lane 3, so they get the largest input budget.
``cfg_rdata`` is budgeted as a register output, and the read register must sit near the west edge, because the top's share covers the run back to the register port.
``cfg_busy`` is combinational from ``cfg_write``, so the two delays together leave 7.459 - 3.7 - 3.0 = 0.759 ns inside the lane for that path (0.61 ns in release 1.2).

The halo ports go from a register in one lane to a register in its neighbour, across the 40 um channel.
The two lanes' shares and the channel (about 0.1 ns) have to fit into 7.459 ns, so the output and input delays together must be at least 7.56 ns.
With 3.8 ns on each (7.6 ns together), each lane keeps 3.659 ns for the run between its halo registers in the centre of the logic band and its north or south edge, against about 1.3 ns taken in release 1.2.

The scan ports are connected straight to the top's scan ports, whose budget is 40% of the clock.
We add 5% of the period for the top's wire from its west and east edges to the lane's pins.
In shift mode the period is 40 ns, so this leaves the lane 22 ns less 1.2 ns of uncertainty for one link.

The top's figures rest on the lanes' timing views of release 1.2 and are estimates.
The top's sign-off times each path from end to end through those views, so a top share over its budget shows there and not at the lane.

Check at the top
----------------

The lane's sign-off holds the lane to these budgets, and the lane port check (``make check-ports-top``) holds the top to them.
It reads the die flat in the functional mode at both grades and at the slow and fast corners, and takes each lane pin's latest and earliest arrival (inputs) or setup and hold required time (outputs) from the top's real drivers and loads.
An input counts only the transitions that reach a check, so the fall of ``rst_n`` is left out.
Each time is counted from the mean clock arrival at that lane's own registers, memories and clock gates left out.

The mean is taken as the sign-off's timer takes the clock at a port delay's reference pin, that is as at the data's launch: late for setup and early for hold, at inputs and outputs alike, and with no reconvergence credit against the other register's clock.
We reproduced one setup and one hold slack of each direction from the lane's 130 MHz sign-off at both corners in the place-and-route tool's timer, within 0.6 ps (run record "Lane port check conventions").
That timer takes an output delay's reference as a capture clock, early for setup and late for hold, and credits reconvergence.
The check therefore sets the top's own output delays with a reference pin (its ``scan_out`` ports) again as plain delays less that register's latency, and reads with reconvergence credit turned off.

At an input the top's side is the arrival less the mean.
At an output it is the period plus the mean less the setup uncertainty and the required time for setup, and the mean plus the hold uncertainty less the required time for hold.
The top's side must lie at or under the port's maximum delay at the grade for setup, and at or over its minimum delay for hold.
For the worst pin of each group outside its budget, the check reports the top's side of the path: the top's register or port at the far end with its clock arrival, and the cell and wire delay between it and the lane's own leaf.

``scan_in`` and ``scan_out`` are read in the functional mode too.
``scan_en`` is held at 0 there, but the kit's scan flop checks setup and hold on ``SCD`` without a condition, so the link from ``scan_in`` to a chain's first flop is timed in every mode, as is the one from its last flop to ``scan_out``.
The lane's own sign-off times both against their budgets in this mode (at 130 MHz and slow ``scan_in[4]`` setup +2.840 ns, ``scan_out[4]`` +2.555 ns).
Shift and capture keep the functional budgets and are not checked at the ports, because the top times ``pix_rst_n`` at 40% of 40 ns into each lane's ``rst_n``, whose budget is 2.5 ns.
The flat timing check's end-to-end slack decides in those modes.

These pins carry no time and are excluded, and any other pin without a time fails the check:

.. list-table::
   :header-rows: 1

   * - pins
     - lanes
     - reason
   * - ``halo_n_in``, ``halo_n_out``
     - ``u_lane0``
     - tied to 0 and left open by the top, since no lane lies north
   * - ``halo_s_in``, ``halo_s_out``
     - ``u_lane3``
     - tied to 0 and left open by the top, since no lane lies south
   * - ``edge_north``, ``edge_south``
     - all
     - tied by the top
   * - ``scan_en``, ``test_mode``
     - all
     - held at 0 by case analysis
   * - ``clk``
     - all
     - the reference of every other pin

On the release 2.4 development layouts the check fails with 1,266 of 7,664 pin readings outside their budgets, none at both checks.
``rst_n``, ``cfg_rdata``, ``cfg_busy`` and the halo ports keep within theirs, and at the fast corner only hold fails.
The 118 MHz readings equal the 130 MHz ones but for the scan ports, whose budget is 45% of the longer period.
The groups outside, at 130 MHz:

.. list-table::
   :header-rows: 1

   * - group, check, corner
     - pins outside
     - worst margin
     - worst pin
     - the top's side of its path
   * - ``in_*``, setup, slow
     - 3, in ``u_lane0``
     - -0.384 ns
     - ``u_lane0/in_ref_ok[2]``
     - from ``u_sequencer.in_ref_ok[2]``, clocked 0.241 ns after the lane's late mean, through 3.596 ns of cells and 0.246 ns of wire
   * - ``cfg_address``, ``cfg_wdata``, setup, slow
     - 26, in ``u_lane2`` (-0.084 ns) and ``u_lane3``
     - -0.881 ns
     - ``u_lane3/cfg_wdata[16]``
     - from ``u_pix_regs.cfg_wdata[16]``, clocked 0.171 ns after the mean, through five ``sg13g2_buf_1`` (4.756 ns of cells) and 0.154 ns of wire
   * - ``out_*``, hold, slow
     - 268 of 284
     - -0.373 ns (-0.353 ns in the best lane)
     - ``u_lane1/out_data[52]``
     - into ``u_result_merge.res_data[116]``, 2 ps of wire away, clocked 0.357 ns after the lane's late mean and 0.616 ns after its early mean, hold time -0.241 ns
   * - ``out_*``, hold, fast
     - 271 of 284
     - -0.174 ns
     - ``u_lane3/out_data[52]``
     - into ``u_result_merge.res_data[244]``, clocked 0.155 ns after the late mean and 0.268 ns after the early mean, hold time -0.093 ns
   * - ``stat_*``, hold, slow
     - 12, in ``u_lane1`` to ``u_lane3``
     - -0.393 ns
     - ``u_lane2/stat_offset[17]``
     - into ``u_pix_regs.offset_read[81]``, clocked 0.627 ns after the early mean, hold time -0.234 ns
   * - ``stat_*``, hold, fast
     - 17, in ``u_lane1`` to ``u_lane3``
     - -0.181 ns
     - ``u_lane2/stat_offset[10]``
     - into ``u_pix_regs.offset_read[73]``, clocked 0.281 ns after the early mean
   * - ``scan_in``, setup, slow
     - 20 of 20
     - -0.261 ns (-0.222 ns at 118 MHz)
     - ``u_lane0/scan_in[4]``
     - from the top's ``scan_in[4]``, whose 40% counts from the top's reference register, clocked 0.257 ns after the lane's late mean, through 0.381 ns of buffer and wire
   * - ``scan_out``, setup, slow
     - 16 of 20
     - -0.314 ns (-0.275 ns at 118 MHz)
     - ``u_lane1/scan_out[1]``
     - to the top's ``scan_out[6]``, whose 40% counts from the same register (0.263 ns after the mean), through a buffer and a delay cell (0.958 ns)

Every group outside is the top's.
Its capturing flops at the lanes' outputs are clocked later than the lanes' registers, its slowest configuration and sequencer wires are built of weak buffers, and its scan ports count from a reference 0.26 ns later than the lanes'.
Read from end to end, the paths behind two of the worst pins have positive slack (hold into ``res_data[116]`` +1.523 ns and setup to ``scan_out[6]`` +2.577 ns at slow), so these are misses of the budgets rather than of timing.

Sign-off entries
----------------

Both lane configurations include one file of layout settings, which holds these budgets in ``[[timing.port]]`` entries with the specific entries ahead of ``"*"``, as the first entry that matches a port binds:

.. code-block:: toml

   [[timing.port]]
   name = ["rst_n"]
   input_ns = [0.0, 2.5]
   [[timing.port]]
   name = ["cfg_address*", "cfg_wdata*"]
   input_ns = [0.0, 4.2]
   [[timing.port]]
   name = ["cfg_rdata*"]
   output_ns = [0.0, 4.5]
   [[timing.port]]
   name = ["out_*"]
   output_ns = [0.0, 4.0]
   [[timing.port]]
   name = ["stat_*"]
   output_ns = [0.0, 2.5]
   [[timing.port]]
   name = ["halo_n_in*", "halo_s_in*"]
   input_ns = [0.0, 3.8]
   [[timing.port]]
   name = ["halo_n_out*", "halo_s_out*"]
   output_ns = [0.0, 3.8]
   [[timing.port]]
   name = ["scan_in*"]
   input_pct = [0.0, 45.0]
   [[timing.port]]
   name = ["scan_out*"]
   output_pct = [0.0, 45.0]
   [[timing.port]]
   name = ["*"]
   input_ns = [0.0, 3.7]
   output_ns = [0.0, 3.0]
   driver = "sg13g2_buf_4"
   load_ff = 20

The two modes read the same constraints, with ``SDC_MODE`` set to ``func`` or ``shift`` in each ``[[mode]]`` entry's ``vars``.
The functional mode also sets ``PIXEL_PERIOD`` and ``PIXEL_SETUP_UNCERTAINTY`` to its grade's figures (8.47 and 0.255 ns, or 7.69 and 0.231 ns).
The layout flow reads the constraints without them and builds for 7.69 ns.
