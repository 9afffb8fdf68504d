Mekong-ARC interface
====================

This note gives what is seen at the ports and registers of ``mekong_arc`` and of its lane ``arc_lane``.
The behaviour behind them (line format, history, offsets, flags) is in the Mekong-ARC specification.
Every number that a testbench needs is given here or there, once.

Top ports
---------

All ports are synchronous to the clock named in the table.
Buses are little-endian, and pixel ``j`` of a word occupies bits ``[8j+7:8j]``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 48

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``pix_clk``
     - in
     - 1
     - \-
     - pixel clock, 118 MHz (8.47 ns)
   * - ``pix_rst_n``
     - in
     - 1
     - async
     - pixel domain reset, active low
   * - ``pix_data_0`` .. ``pix_data_3``
     - in
     - 64
     - ``pix_clk``
     - band ``i`` (pixels 64i to 64i+63), 8 pixels a clock
   * - ``pix_valid``
     - in
     - 1
     - ``pix_clk``
     - the four words are valid
   * - ``pix_line``
     - in
     - 1
     - ``pix_clk``
     - word 0 of a line
   * - ``pix_sector``
     - in
     - 1
     - ``pix_clk``
     - word 0 of the first line of a repeat (with ``pix_line``)
   * - ``res_data_0`` .. ``res_data_3``
     - out
     - 64
     - ``pix_clk``
     - result bytes of band ``i``
   * - ``res_valid``, ``res_line``, ``res_sector``
     - out
     - 1
     - ``pix_clk``
     - marks of the result word, 14 clocks after the input word
   * - ``hclk``
     - in
     - 1
     - \-
     - AHB-Lite clock, 100 MHz, asynchronous to ``pix_clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, asserted at any time, released synchronously to ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - \-
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - \-
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - \-
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - \-
     - 1 in scan mode: reset synchronizers are bypassed, clock gates are enabled by ``scan_en``
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - 24
     - \-
     - scan chains; chain ``5L+c`` is chain ``c`` of lane ``L``, chains 20 to 23 are the top's own

In functional mode ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.
``test_mode`` and ``scan_en`` change only while ``pix_rst_n`` and ``hresetn`` are both asserted, and both resets stay asserted for at least 40 ns after ``test_mode`` falls, because scan leaves arbitrary state that the logic does not clear by itself (specification, Leaving test mode).

Pixel input
^^^^^^^^^^^

A line is exactly 8 consecutive valid words, word ``k`` carrying pixels ``8k`` to ``8k+7`` of each band.
``pix_line`` is high on word 0 of every line and low on words 1 to 7.
``pix_sector`` is high only together with ``pix_line``, on word 0 of the first line of a repeat.
``pix_valid`` may be low only between lines.
All four buses share the marks.
``pix_line`` and ``pix_sector`` are ignored while ``pix_valid`` is low.

Result output
^^^^^^^^^^^^^

A word sampled at the west ports on rising edge ``n`` appears at the east ports so that it is sampled there on rising edge ``n+14``.
``res_valid``, ``res_line`` and ``res_sector`` are the input marks delayed by the same 14 clocks, so a gap in the input is a gap in the output.
While ``res_valid`` is low, ``res_line`` and ``res_sector`` are low and ``res_data_*`` keep their last value.

Each result byte is ``{flag, residual[6:0]}``.
``residual`` is the signed difference between the current pixel and the median of its three aligned references, saturated to -64..63.
``flag`` is the defect flag of the pixel.
For a line whose three references are not all stored, and for a broken line, the residual bits are unspecified and the flag is 0.

Lane ports
----------

``arc_lane`` is one hardened partition, instanced four times.
All its ports are on ``clk`` (``pix_clk``) unless the table says otherwise.
The ``in_`` group is driven by the top's west port registers, and the ``out_`` group is captured by the top's east port registers.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - pixel clock; synchronized pixel reset from the top, active low
   * - ``in_data``
     - in
     - 64
     - current word of the band
   * - ``in_valid``
     - in
     - 1
     - the word is valid
   * - ``in_line``, ``in_sector``
     - in
     - 1
     - word 0 of a line; word 0 of a sector's first line
   * - ``in_word``
     - in
     - 3
     - word index ``k`` within the line
   * - ``in_index``
     - in
     - 6
     - line index within the sector (memory address bits [8:3])
   * - ``in_memory``
     - in
     - 2
     - memory written with the current sector; reference ``r`` is memory ``(in_memory - r) mod 4``
   * - ``in_store``
     - in
     - 1
     - write this word into the current memory
   * - ``in_ref_ok``
     - in
     - 3
     - bit ``r-1``: reference ``r`` holds this line (its stored line count is above ``in_index``)
   * - ``in_arm``
     - in
     - 1
     - defect flags of this line are enabled. It is high only with ``in_ref_ok`` = 111, and the flags follow ``in_arm`` alone
   * - ``in_clear``
     - in
     - 1
     - history clear. It acts between the word sampled with it and the word before, and may come with ``in_valid`` low
   * - ``out_data``
     - out
     - 64
     - result word
   * - ``out_valid``, ``out_line``, ``out_sector``
     - out
     - 1
     - marks of the result word, 11 clocks after ``in_``
   * - ``out_defects``
     - out
     - 4
     - number of flags set in ``out_data`` (0 to 8)
   * - ``halo_n_in``, ``halo_s_in``
     - in
     - 72
     - reference pixels from the north and south neighbours
   * - ``halo_n_out``, ``halo_s_out``
     - out
     - 72
     - reference pixels to the north and south neighbours
   * - ``edge_north``, ``edge_south``
     - in
     - 1
     - tied high on lane 0 (north) and lane 3 (south): replicate the edge pixel
   * - ``cfg_write``
     - in
     - 1
     - write ``cfg_wdata`` to threshold word ``cfg_address``
   * - ``cfg_address``
     - in
     - 4
     - threshold word ``a`` holds positions ``4a`` (bits [7:0]) to ``4a+3`` (bits [31:24])
   * - ``cfg_wdata``, ``cfg_rdata``
     - in, out
     - 32
     - write data; read data of word ``cfg_address`` as in effect, from a register, valid one clock after ``cfg_address`` changes. A written word shows from the clock after ``cfg_busy`` falls
   * - ``cfg_busy``
     - out
     - 1
     - a threshold write is not yet in effect
   * - ``stat_offset``
     - out
     - 21
     - offsets in effect, reference ``r`` in bits ``[7r-1:7r-7]``, signed, 1/8 pixel
   * - ``stat_offset_valid``
     - out
     - 3
     - bit ``r-1``: the offset of reference ``r`` rests on stored data
   * - ``stat_saturated``
     - out
     - 3
     - bit ``r-1``: a sum of reference ``r`` equalled 131071 at the snapshot whose offsets are in effect. It changes with ``stat_offset``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5
     - the lane's scan chains

Halo words carry ``HALO`` = 3 pixels of each reference, references 1, 2 and 3 in bits [23:0], [47:24] and [71:48], each group in band order.
That is, ``halo_s_out`` holds band pixels 61 to 63 of reference word 7 (pixel 61 in the lowest byte of each group), and ``halo_n_out`` holds band pixels 0 to 2 of reference word 0 (pixel 0 in the lowest byte).
Lane ``L``'s ``halo_s_out`` drives lane ``L+1``'s ``halo_n_in``, and lane ``L+1``'s ``halo_n_out`` drives lane ``L``'s ``halo_s_in``.
The top ties the unused halo inputs of lanes 0 and 3 to zero.

A threshold write presented on ``cfg_write`` in the cycle in which the lane samples word ``w`` on ``in_`` is used by every word sampled after ``w`` and by none sampled at or before it.
The top presents such a write only in a cycle whose ``in_`` word is not word 0 to 6 of a line, so a write always takes effect at a line boundary.

Register map
------------

The register port is a 32-bit AHB-Lite slave.
Only word accesses (``hsize`` = 2, ``haddr[1:0]`` = 0) to the addresses below are accepted; any other access gets the two-cycle ERROR response and has no effect.
``htrans`` NONSEQ and SEQ start a transfer, IDLE and BUSY get a zero-wait OKAY.
Registers in the ``hclk`` domain answer with no wait state.
Registers in the pixel domain are reached through a held-data handshake and answer after the wait states given under access timing below.
An access to a pixel-domain register while the pixel domain is in reset, or that such a reset interrupts before the last wait state, gets the ERROR response (specification, reset of one domain alone).
So does an access to ``SUM_LEVEL``, ``SUM_HEAD`` or ``SUM_POP`` while the FIFO's read side is in reset after a pixel reset, and in the first cycle after ``hresetn`` rises (specification, Both resets).

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 8 56

   * - address
     - name
     - domain
     - access
     - contents
   * - 0x000
     - ``ID``
     - hclk
     - RO
     - 0x4D41_5243
   * - 0x004
     - ``SUM_LEVEL``
     - hclk
     - RO
     - [4:0] summaries waiting in the FIFO (0 to 16)
   * - 0x010
     - ``SUM_HEAD``
     - hclk
     - RO
     - first word of the oldest summary, 0 if the FIFO is empty; no side effect
   * - 0x014
     - ``SUM_POP``
     - hclk
     - RO
     - second word of the oldest summary, 0 if the FIFO is empty; the read removes the summary
   * - 0x020
     - ``CONTROL``
     - pixel
     - WO
     - writing 1 to bit 0 clears the history (as a framing error does, but not counted). Writing 1 to bit 1 zeroes the five RC counters in one pixel clock, as a write to each would (added in release 1.2, in the RTL from release 2.0). Both bits may be written together. Reads as 0
   * - 0x024
     - ``STATUS``
     - pixel
     - RO
     - [6:0] period in lines (0 until a sector has been measured), [7] armed, [10:8] complete sectors since the last clear (saturates at 7), [13:12] current memory
   * - 0x028
     - ``FRAMING_ERRORS``
     - pixel
     - RC
     - [15:0] sector framing errors, saturating
   * - 0x02C
     - ``LINE_ERRORS``
     - pixel
     - RC
     - [15:0] broken lines, saturating
   * - 0x030
     - ``HISTORY_MISSES``
     - pixel
     - RC
     - [15:0] armed lines whose index is at or beyond a reference's stored count, saturating
   * - 0x034
     - ``SUM_DROPS``
     - pixel
     - RC
     - [15:0] summaries dropped because the FIFO was full or in reset, or abandoned by an early mark, saturating; each counts two pixel clocks after the edge of its offer (one clock later than in release 2.0)
   * - 0x038
     - ``ALIGN_ERRORS``
     - pixel
     - RC
     - [15:0] result words on which the four lanes' marks differed, saturating
   * - 0x040 + 4L
     - ``OFFSET_L``
     - pixel
     - RO
     - lane L's offsets in effect: [6:0], [14:8], [22:16] references 1 to 3 (signed, 1/8 pixel), [26:24] their valid bits, [30:28] saturation bits
   * - 0x100 + 0x40L + 4a
     - ``THRESHOLD_L_a``
     - pixel
     - RW
     - lane L, band positions 4a to 4a+3, one byte each, position 4a in bits [7:0]; reset value 0xFFFF_FFFF

RO registers ignore writes and answer OKAY; a write to ``SUM_POP`` removes nothing.
Reserved bits read as 0.
RC registers read as the count and are set to zero by any write.
A write to ``CONTROL`` or a threshold, and a read of any pixel-domain register, completes only once it has taken effect.

Summary words
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - word
     - bits
     - field
   * - ``SUM_HEAD``
     - [31]
     - 1 (a summary is present)
   * -
     - [30:16]
     - sector number, modulo 32768
   * -
     - [15:14]
     - lane
   * -
     - [12:0]
     - defects: flags set in the lane during the sector
   * - ``SUM_POP``
     - [18:13]
     - line index of the largest flagged residual
   * -
     - [12:7]
     - band position of the largest flagged residual
   * -
     - [6:0]
     - largest magnitude of a flagged residual (0 to 64)

Access timing
^^^^^^^^^^^^^

``SUM_HEAD`` and ``SUM_POP`` keep their zero wait states when read back to back, and a ``SUM_HEAD`` right after a ``SUM_POP`` returns the next summary.
For a pixel-domain register the port raises a request, which reaches the pixel clock through a two-flop synchronizer.
The pixel side takes the request on the second pixel clock edge after the first edge that samples it high, and raises its acknowledge a fixed number of edges after the take.
The acknowledge returns through a two-flop synchronizer in ``hclk``, and the port ends the data phase once it has passed.
The port raises the request in data-phase cycle 2 once its synchronizer shows the previous access's acknowledge low, so an access whose address phase ends at the edge that ends the previous pixel-domain access takes up to 2 more wait states than the table, and one whose address phase ends at the next edge up to 1 more.
The take, and every edge counted from it, follows the request.
Where the table gives two counts, the access takes either, depending on the phase between the clocks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - access
     - take to acknowledge (pixel clock edges)
     - wait states at 8.47 ns
     - wait states at 7.69 ns
   * - read of any pixel-domain register
     - 3
     - 9 or 10
     - 8 or 9
   * - write of a counter, of a read-only register, or of ``CONTROL`` with bit 0 at 0
     - 2
     - 8 or 9
     - 8
   * - write of ``CONTROL`` with bit 0 at 1 while no line is in progress
     - 3
     - 9 or 10
     - 8 or 9
   * - write of a threshold while no line is in progress
     - 15
     - 19 or 20
     - 18

A read returns the thresholds and offsets as the first edge after the take samples them, and the status and counters as the second edge samples them.
A write to a counter zeroes it, and a write of 1 to bit 1 of ``CONTROL`` zeroes all five, at the second edge after the take, which for a counter write is the edge on which acknowledge rises.
While lines are in progress, the acknowledge of a write of 1 to bit 0 of ``CONTROL`` rises one edge after the clear's edge.
A threshold write is presented to the lane at the first edge, from the second after the take, at which the west register takes no word 0 to 6 of a line, and its acknowledge rises 13 edges later.
A run of lines shorter than 8 words with no gap gives no such edge, so it holds either write, and the bus, until it ends.
The wait states were measured in the simulator with both clocks running, no pixel input, and accesses at least two cycles apart.

Outcomes where requests meet
----------------------------

- A threshold written while its lane reads it: the write takes effect at a line boundary. Lines whose word 0 is sampled at the west ports after the write's data phase ends use the new value. Lines whose word 0 was sampled before the write's address phase use the old value. For a line that starts during the access either is allowed.
- A configuration write at a line start: as above; no line ever uses two values of one threshold.
- ``CONTROL`` clear during traffic: the clear acts between two words at the west ports, like a framing error found there, during the access.
- A count in the pixel clock in which its counter is zeroed, by a write to the counter or by bit 1 of ``CONTROL``: the zeroing wins and the count is lost. A count in the next clock is kept.
  ``FRAMING_ERRORS``, ``LINE_ERRORS`` and ``HISTORY_MISSES`` count on the edge after the west port edge that samples the word or gap that reveals the error, and the ``STATUS`` fields change on that west port edge.
- Bit 1 of ``CONTROL`` and a write to one of the counters: they are separate accesses, one after the other, and each zeroes at its own clock. The counter written last also loses the counts that came between the two.
- A ``CONTROL`` write that ``pix_rst_n`` interrupts before its last wait state gets ERROR, as any pixel-domain access that the reset interrupts does, and the reset zeroes every counter asynchronously whichever bits were written.
- ``SUM_DROPS`` timing (from release 2.1). A summary that is offered to the FIFO in the clock ending at pixel edge ``e`` and not written is counted from edge ``e+2``, and summaries abandoned by a mark in the clock ending at ``e`` are counted from ``e+2`` as well: one pixel clock later than in release 2.0, because the drop decision passes one flop of the summary writer (``u_summary.drop_taken``), so that a reset's fall of the FIFO's readiness reaches one flop alone. The number counted is unchanged. The outcome of a count meeting a zeroing is as above, taken at the clock in which the count reaches the counter. The model gives each such count the edge one after its summary's own, with the usual lag.
- A set of four summaries meeting a FIFO left with 13, 14 or 15 entries and a stalled reader: lanes 0 to 2, 0 to 1, or lane 0 are written, and ``SUM_DROPS`` counts the other 1, 2 or 3. Readiness is not delayed, so no summary is ever lost uncounted.
- A summary offered to a full FIFO in a clock that ends at the third pixel edge after the ``hclk`` edge that ends a ``SUM_POP``'s data phase, or later, finds the popped entry free. One offered earlier is dropped and counted.
- A summary read while one is written: the FIFO has independent pointers. A summary whose last word was written at least 3 ``hclk`` cycles before the address phase of a ``SUM_LEVEL`` read is counted by it, and one written at least 4 cycles before the address phase of a ``SUM_HEAD`` read is seen by it. A later one may or may not be. Every summary that ``SUM_LEVEL`` counts is seen by the ``SUM_HEAD`` and ``SUM_POP`` reads that follow it. A read never returns a partly written summary.
- ``SUM_POP`` on an empty FIFO returns 0 and removes nothing. An entry becomes visible to ``SUM_HEAD`` and ``SUM_POP`` one ``hclk`` edge after the first edge at which ``SUM_LEVEL`` counts it. A ``SUM_POP`` whose data phase ends at that edge returns 0 and removes nothing; one whose data phase starts at that edge returns the entry and removes it.
- A read of ``SUM_LEVEL``, ``SUM_HEAD`` or ``SUM_POP`` in whose data phase ``pix_rst_n`` asserts is answered OKAY with an undefined word, since the reset empties the FIFO's read side during it. One whose address phase ends at the first ``hclk`` edge after the assertion is answered OKAY with 0 and pops nothing, because the slave has not yet sampled the reset. Later ones get the two-cycle ERROR while the read side is in reset, from the first address phase that ends after the slave's sampling flop ``fifo_alive`` has seen the reset to the one that ends at the third ``hclk`` edge after ``pix_rst_n`` rises, and then read an empty FIFO until summaries are written again. From release 2.2 they get the two-cycle ERROR in the first cycle after ``hresetn`` rises, with or without ``pix_rst_n``, and after ``hresetn`` alone they answer from the second cycle.
- An access in the first cycle after ``hresetn`` rises is taken, because ``hresetn`` is released synchronously to ``hclk`` and the register port is reset by it directly. ``ID`` and, after ``hresetn`` alone, a pixel-domain register are answered normally. ``SUM_LEVEL``, ``SUM_HEAD`` and ``SUM_POP`` are refused with the two-cycle ERROR (from release 2.2, where release 2.1 answered them with OKAY), so a driver waits one idle cycle after ``hresetn`` before reading them.
- Both resets, released together or with ``pix_rst_n`` released ``d`` ``hclk`` cycles after ``hresetn`` (``d`` = 0 to 3, in the same phase): ``ID`` is answered with no wait state from the first cycle. A pixel-domain register accessed in the first cycle gets one OKAY wait state and then the two-cycle ERROR; accessed in cycles 2 to ``d+3`` it gets the two-cycle ERROR. ``SUM_LEVEL``, ``SUM_HEAD`` and ``SUM_POP`` get the two-cycle ERROR in cycles 1 to ``d+3``. From cycle ``d+4`` both kinds are answered normally: pixel-domain registers with their reset values and the wait states above, the FIFO registers with an empty FIFO. Cycle ``k`` is the one whose address phase ends at the ``k``-th ``hclk`` edge after ``hresetn`` rises. The specification (Clocks and resets, Both resets) gives the rule for any release order.
- An access to a pixel-domain register in the first ``hclk`` cycles after ``pix_rst_n`` rises gets ERROR until the release has passed the synchronizer and the slave's sampling flop ``pix_alive``: an access whose address phase ends at the first, second or third ``hclk`` edge after the rise is refused (two edges in release 2.0), and one at the fourth edge or later is answered normally.
- An access to a pixel-domain register whose data phase ``pix_rst_n`` asserts in gets ERROR, in its two-cycle form, if the reset comes before the last wait state (the cycle in which the acknowledge has passed its synchronizer), and OKAY with the register's word if it comes in that wait state or later; never a one-cycle ERROR or a torn word. An ERROR whose reset came in the wait state before the last one ends one cycle later than the undisturbed reply would have. The specification gives the cycles.
- An access to a pixel-domain register in the first cycle after ``hresetn`` rises, while ``u_pix_ready`` has not released (``pix_rst_n`` still low, or risen with fewer than two ``hclk`` edges between its rise and that of ``hresetn``), gets ERROR after one wait state more than other refused accesses, since ``pix_alive``, which ``hresetn`` sets, shows the pixel reset one cycle later.
- An access that ``hresetn`` interrupts is lost. A write to a pixel-domain register that it interrupts either takes effect with its own address and data or does not take effect: not if ``hresetn`` asserts before the request rises (in the address phase or the first two data-phase cycles), and it has if ``hresetn`` asserts in the last wait state or later. No reset changes the held address, write flag or data.
  A ``CONTROL`` write of bits 0 and 1 that it interrupts after the take has both effects, since the counters are zeroed at the second edge after the take: the pixel side still waits for the line boundary and applies the history clear, and takes the next access only after that. A write of bit 0 alone, and a threshold write that has not yet been presented to its lane, are dropped with no effect.
- ``hresetn`` alone while summaries are pushed: the FIFO is emptied, summaries offered from the assertion until the FIFO's write side leaves reset (the second or third pixel edge after ``hresetn`` rises) are dropped and counted once each, and ``SUM_DROPS`` is not reset. The specification gives the edges.
- Words sampled at the first two pixel edges after ``pix_rst_n`` rises are dropped, and the word at the third edge is the first taken. Every pixel-domain register, the lanes included, leaves reset as the release passes the two reset stages. Words before the first ``pix_line`` after that pass to the east ports with ``res_valid`` and flag 0 and are not counted, and the sequencer stays idle until the first word 0 of a sector.
