Mekong-ARC specification
========================

Mekong-ARC is the angular repeat comparator of a bevel inspection processor.
A line camera images the unrolled wafer bevel as the wafer turns, 256 axial pixels of 8 bits a line.
Mekong-ARC compares each line with the same line one, two and three angular repeats back, after aligning each of those references axially to 1/8 pixel.
The current pixel minus the median of the three aligned references is held against a threshold for each axial position, so film-stack bands and lithography patterns that repeat around the wafer cancel, and defects do not.

The design is built in IHP SG13G2 as four identical hardened lanes (``arc_lane``, ``u_lane0`` at the north to ``u_lane3`` at the south) and a top (``mekong_arc``).
Each lane takes one 64-pixel band, 8 pixels a clock, at the 118 MHz pixel clock.
Ports and registers are given in the Mekong-ARC interface note; this note gives the behaviour, the clocking and the floorplan.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``SHIFTS`` (axial shifts searched)
     - 7
   * - ``HALO`` = (``SHIFTS`` - 1) / 2
     - 3 pixels
   * - period (lines a repeat)
     - 2 to 64
   * - offset range
     - -24 to +24 eighths of a pixel (7-bit signed fields)
   * - sums
     - 17 bits, saturating at 131071
   * - latency, west ports to east ports
     - 14 clocks
   * - summary FIFO
     - 16 entries
   * - cells, one lane (synthesized)
     - about 20,000 (estimated 18,000)
   * - cells, top without the lanes (synthesized)
     - about 6,900 (estimated 12,000)

``SHIFTS`` is set once in the RTL package and in the model.
The plan was 9, and 7 to 11 were allowed after trial synthesis.
At 9 the lane synthesized to 22,600 cells and at 7 to 20,000, the nearer to the 18,000 estimated, so we use 7 (run record "Search range from the first synthesis").

The top was estimated at 12,000 cells and synthesized to 6,863 in release 1.0, of which 2,354 are flip-flops (run record "Rebuild and sign-off from a clean checkout"). With the changes for the 130 MHz grade the lane synthesizes to 20,144 cells and the top to 7,009, of which 2,391 are flip-flops (run record "Release 2.0").
It holds the band split, the sector sequencer, the result merge, the per-sector summaries, the 16-entry summary FIFO between the clocks, and the AHB-Lite register port with its pixel-clock side.
Most of its flip-flops are the FIFO's entries (about 840), the register port's two sides (about 500), the summaries (about 360), the result merge (about 320) and the band split (about 290).
The estimate was high, and nothing was added to the top or taken out of it to meet it.

Normal operation
----------------

Lines and sectors
^^^^^^^^^^^^^^^^^

A line is 8 consecutive valid words (interface, pixel input).
A sector is the run of lines from one ``pix_sector`` mark to the next, one angular repeat.
Within a sector the lines are numbered by their *line index*, 0 at the sector mark.

History memories
^^^^^^^^^^^^^^^^

Each lane has four 512x64 single-port memories, numbered 0 to 3, addressed by ``{line index[5:0], word[2:0]}``.
The top's sector sequencer keeps a 2-bit *current memory* number ``m``.
During a sector, memory ``m`` is written with the current line's words, and memory ``(m - r) mod 4`` is read as reference ``r`` (r = 1, 2, 3), which holds the sector ``r`` repeats back.
At every sector mark ``m`` increments, so the oldest reference becomes the current memory, and no memory is read and written in one sector.

The sequencer keeps a stored line count for each memory.
At a sector mark the new current memory's count becomes 0.
Each line start with line index below 64, in an active epoch (below), is written and adds one to the current memory's count.
Reference ``r`` *holds* a line when the line index is below the count of memory ``(m - r) mod 4``.

Epochs, framing and arming
^^^^^^^^^^^^^^^^^^^^^^^^^^

The sequencer is either idle or in an epoch.
After a reset or a history clear it is idle, writes nothing, and waits for a sector mark, which starts sector 1 of a new epoch.

At each sector mark in an epoch, the length ``L`` in lines of the sector that ends is checked.
It is a framing error if ``L`` is below 2, above 64, or differs from the length of the sector before it in the same epoch.
A framing error is counted (``FRAMING_ERRORS``) and clears the history, and the mark that found it starts sector 1 of a new epoch.
Otherwise ``L`` becomes the period (``STATUS``) and the count of complete sectors goes up by one (saturating at 7).

A *history clear* sets every stored count, the complete sector count and the period to 0, disarms the flags, and makes every lane's offsets zero and invalid from the next line.
It is caused by a framing error, by a broken line (below), and by writing 1 to bit 0 of ``CONTROL``.
A broken line or a ``CONTROL`` clear leaves the sequencer idle until the next sector mark; a framing error starts the new epoch at once.

Defect flags are *armed* from line 1 of the sector that starts with four complete sectors behind it, that is, line 1 of the fifth sector of an epoch.
By then every reference holds stored data and every offset in use was measured against stored data.
A line is *flag-enabled* when the flags are armed and all three references hold it.
An armed line that is not flag-enabled (its index is at or beyond a reference's count, as in a sector longer than the period) is counted in ``HISTORY_MISSES``.

Broken lines
^^^^^^^^^^^^

A line is broken if it has fewer than 8 words (a new ``pix_line`` or a gap comes early), or if valid words arrive without a ``pix_line`` (such words form one broken line until the next ``pix_line``).
A broken line is counted once in ``LINE_ERRORS``, passes through at the same latency with its flags forced to 0, and clears the history.
The history clear follows from the case in which a broken line was stored at shifted addresses and compared in later sectors as if intact.
A ``pix_sector`` without ``pix_line`` is ignored, and its result word has ``res_sector`` low.

Reference alignment
^^^^^^^^^^^^^^^^^^^

Let ``R_r[q]`` be the pixel of reference ``r`` at band position ``q`` of the current line index.
For ``q`` below 0 it is the north neighbour's pixel ``64 + q``, and for ``q`` above 63 the south neighbour's pixel ``q - 64``.
Lane 0 uses ``R_r[0]`` for every ``q`` below 0, and lane 3 uses ``R_r[63]`` for every ``q`` above 63.

**Sums.** On every valid word ``k`` of a line with index ``i``, one current pixel is sampled, at band position ``p = 8k + (i mod 8)``.
For each reference and each shift ``s`` from ``-HALO`` to ``+HALO``, ``|cur[p] - R_r[p + s]|`` is added to the sum ``S_r[s]``, which saturates at 131071.
At each sector mark the sums are copied to a snapshot and restart from the mark's word.
Reference ``r``'s snapshot is valid if every word summed since the previous mark was on a line that reference ``r`` held, and no history clear came in between.

**Offset.** From each valid snapshot an offset in eighths of a pixel is found:

1. ``s*`` is the shift with the smallest sum. Ties go to the smaller ``|s|``, then to the negative shift.
2. If ``|s*|`` is ``HALO``, the offset is ``8 s*``.
3. Otherwise, with ``num = S[s*-1] - S[s*+1]`` and ``den = S[s*-1] - 2 S[s*] + S[s*+1]``, the fraction ``q`` is 0 if ``den`` is 0, and else ``sign(num) * min(4, floor((8 |num| + den) / (2 den)))``. The offset is ``8 s* + q``.

The new offsets take effect from line 1 of the new sector; line 0 keeps the previous ones.
``stat_offset`` changes 6 edges after the lane samples line 1's word 0 on ``in_``, 7 after the west ports sample it.
An offset whose snapshot is invalid takes effect as 0 and invalid.
``OFFSET_L`` shows the offsets in effect, and their valid bits.

**Interpolation.** With offset ``o`` (0 when invalid), ``n = floor(o / 8)`` and ``f = o - 8n``, the aligned reference is

``A_r[p] = ((8 - f) R_r[p + n] + f R_r[p + n + 1] + 4) >> 3``.

**Residual and flag.** ``d = cur[p] - median(A_1[p], A_2[p], A_3[p])`` is a 9-bit signed number.
The result byte is ``{flag, clamp(d, -64, 63)}``, and ``flag`` is 1 when the line is flag-enabled, intact, and ``|d|`` is above the threshold of band position ``p``.
Thresholds reset to 255, so nothing is flagged until they are written.

Summaries
^^^^^^^^^

The result merge counts sectors at the east ports, from sector 0 at the first ``res_sector`` after a pixel reset.
For each lane and sector it keeps the number of flags, the largest magnitude of a flagged residual (the 7-bit saturated value, 0 to 64), and the line index and band position of its first occurrence.
When the next ``res_sector`` arrives, the four summaries of the sector that ended are written into the summary FIFO in lane order, one a clock.
A summary that finds the FIFO full is dropped and counted in ``SUM_DROPS``.
The FIFO has Gray-coded pointers, and the ``hclk`` side reads it without wait states.
At a 2-line period four summaries arrive every 16 pixel clocks (135 ns, or 123 ns at 130 MHz), and a reader that reads ``SUM_HEAD`` and ``SUM_POP`` for each takes 8 ``hclk`` cycles (80 ns) to drain them.

Each summary carries its lane and sector number, so a reader can tell which ones a drop removed.

Error counters
^^^^^^^^^^^^^^

Framing errors, broken lines, history misses, dropped summaries and result words whose marks differ between the lanes are counted in five saturating 16-bit counters in the pixel domain.
A write to a counter zeroes it.
Writing 1 to bit 1 of ``CONTROL`` zeroes all five at once, together with the history clear of bit 0 if that is written too.
Release 1.2 added this bit as a metal-only change of the routed top, with its RTL kept as a patch; from release 2.0 the bit is part of the RTL, the testbench and the model.
The lanes take their marks from the same west registers and have the same latency, so only a fault can make ``ALIGN_ERRORS`` count.

RTL freeze
----------

The RTL is frozen at commit 3ca15a5 (the fourth top scan chain), after the lane signed off on it and the testbench's coverage passed the bars of 90% of lines and branches with no exclusion.
From then on an RTL change needs a reason from a report, a review or a failing test, written in its commit.
Release 1.2's change to ``CONTROL`` was made on the routed top in metal, and its RTL, testbench and model changes stood as patches beside the frozen sources.
For release 2.0 those patches were applied to the sources, so the RTL, the testbench and the model hold the bit, and the testbench has twelve runs.

Details that verification relies on
-----------------------------------

Framing:

- A short line that is ended by a ``pix_sector`` word clears the history first, so that mark starts sector 1 of a new epoch and no framing error is counted for it.
- Valid words without ``pix_line`` form one broken line until the next ``pix_line``, and a gap does not end them. Words that follow a gap inside a line start such a line, so the interrupted line and the words after it count as two broken lines.
- Words sampled at the first two pixel edges after ``pix_rst_n`` rises are dropped, and the word at the third edge is the first taken. Words before the first ``pix_line`` after that pass to the east ports with ``res_valid`` and flag 0 and are not counted, and the sequencer stays idle until the first word 0 of a sector.
- The current memory number increments at every sector mark, also while the sequencer is idle and at a mark that finds a framing error. A history clear leaves it as it is, and a pixel reset sets it to 0.
- The line index keeps counting past 63 in a long sector. Memory addresses use its low six bits, lines from 64 on are not written, and a reference holds a line only if the full index is below its count. ``HISTORY_MISSES`` counts once a line, at its start.
- A history clear written to ``CONTROL`` takes effect at the first clock edge at which the west register does not hold word 0 to 6 of a line. The word registered at that edge is the first one after the clear.

Sums and offsets:

- Every valid word adds to the sums, whether or not the references hold its line. Only a sector mark or a pixel reset restarts them; a history clear only marks the snapshot invalid.
- A saturation bit is set when any of a reference's sums equals 131071 at the snapshot. It changes with the offsets at line 1 and holds until the next snapshot takes effect. A history clear leaves it as it is, and a pixel reset clears it. A clear that cancels the estimate leaves the saturation bits as they were.
- Neither a reset nor a history clear writes the memories. A memory word that has not been written since power-up has no defined value, and a reference line that is not held can contain such words. A sum that takes one in is undefined. No offset depends on it, because the snapshot of a reference that did not hold every line is invalid.
- A snapshot of sums over 512 valid words or fewer (since the last mark or pixel reset) sets no saturation bit, whatever the memories hold, since 512 samples of at most 255 stay below 131071. After more words a bit is 1 if its sums over written words alone reach 131071. Otherwise it is undefined if the sums took in an unwritten word.
- When ``num`` is 0 the fraction is 0. The flag compares the full 9-bit ``|d|`` with the threshold.
- A history clear that is not at a sector mark cancels an estimate in progress, and the offsets are zero and invalid from the next line start.

Summaries:

- The defect count saturates at 8191. The largest magnitude is that of the clamped residual, so it is 63 for a large positive and 64 for a large negative difference. The first occurrence is the earliest in line, word and byte order, and a later equal magnitude does not replace it. A lane with no flag in the sector reports 0 in every field.
- A pixel reset discards the sector in progress and any summary not yet written into the FIFO. The first ``res_sector`` after a pixel reset starts sector 0 and writes nothing.
- Should a ``res_sector`` arrive before the four summaries of the previous mark are written, those not yet written are dropped and counted in ``SUM_DROPS``. Only broken lines can bring two marks that close.

Residual bits are specified (and checked) for every word of an intact line whose three references hold it, armed or not.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - place
   * - n
     - west port register, framing check, sequencer state
     - top, west strip
   * - n+1
     - lane input register; read address of reference word ``k-1`` (word 7 with word 0)
     - lane, west end
   * - n+2
     - memory access: current word written, references read
     - memory row
   * - n+3
     - read data register under each memory
     - memory row
   * - n+4
     - role rotation into references 1 to 3
     - lane centre
   * - n+5, n+6
     - rotation delay, word 7 hold, halo out and halo in registers
     - lane centre
   * - n+7
     - window of reference words ``k-1``, ``k``, ``k+1`` with halos; current pixel sample
     - lane centre
   * - n+8, n+9
     - shift select and interpolation; absolute differences, then sums
     - lane centre
   * - n+10
     - median of three
     - lane centre
   * - n+11
     - residual, threshold compare, result byte
     - lane centre to east
   * - n+12
     - lane output register
     - lane, east end
   * - n+13
     - east port register, broken-line forcing, summaries
     - top, east strip

A word sampled at the west ports on edge ``n`` is sampled at the east ports on edge ``n+14``, so the latency is 14 clocks, against the 20 allowed.

The references are read in the order word 7, 0, 1, ..., 6, one word of each reference a clock, so that word 7 is read with current word 0 and crosses to the south neighbour before its word 0 needs it.
Reference word ``k+1`` is read one clock after current word ``k+1`` arrives and reaches the window at edge ``n+7`` for current word ``k``.
Reference word 7 and the halo from the south neighbour are needed about 10 clocks after they arrive, longer than a line, so each is held in two registers that alternate with a bit that toggles on every line start.
The bit is not restarted by the sector mark, since an odd period would otherwise put the last line of a sector and line 0 of the next in one register.

The sums of a sector's last word are complete one clock before the next mark is summed, so the estimator works from the snapshot over several clocks, and the result is loaded at the next line start.

Thresholds in a lane change only between lines (interface, lane ports): the top presents a write only when the word it hands the lane is not word 0 to 6 of a line, and the lane applies it behind the last word sampled before it.

Power at full line rate
-----------------------

At full line rate every pipeline stage holds a valid word on every clock, so gating a stage on ``valid`` saves nothing there.
The registers below are clocked, or see data, only when they take something that is used, and every register holds the value it held in release 2.2 in every cycle that an output or a register read depends on.
Each new clock gate is an ``arc_clock_gate`` with ``scan_en`` on its test enable, so shift clocks every flop. In capture each gated register follows its functional enable, which comes from scan flip-flops or the ``cfg_write`` pin.

.. list-table::
   :header-rows: 1

   * - registers
     - clocked or fed
   * - current word, stages 2 to 10 (``slot``)
     - nine slots of 64 bits, each behind its own gate. ``slot_pointer`` is one-hot and steps on every clock from reset, valid or not, and the word in stage 1 is written into the slot it names when stage 1 is valid. Nine edges later the pointer names that slot again, which is stage 10, the residual's input. A slot's data is held at zero except in the clock it is written.
   * - current pixel for the SAD bank (``pixel_q``)
     - the byte at the line's sample position, picked from stage 1 and delayed to stage 7 on its own
   * - memory data pins (``A_DIN``)
     - held at zero while the memory's write role (``memory_write``) is off, since the macro charges each data pin transition whether it writes or not
   * - read data register under each memory
     - a gate opened by ``read_access``, a register beside the memory that is set by a read access and cleared by a write or an idle cycle
   * - offset estimator, stages 1 to 3
     - one gate each, opened while that stage takes a reference (a launch for stage 1). The live sums reach the stage 1 compares only on a launch.
   * - word 7 hold registers
     - data held at zero except on a line start, when one of the pair loads
   * - threshold write registers (``pending_data``, ``pending_address``, ``countdown``)
     - a gate opened by a write or while a write counts down
   * - top: each lane's running summary (``u_summary.running``)
     - a gate a lane, opened at a mark or while the stage holds a defect count or a peak
   * - top: each lane's summary stage (``stage_defects``, ``stage_peak``, ``stage_place``)
     - a gate a lane, opened while the word or the stage holds a flag, a defect count or a peak
   * - top: sector count (``u_summary.sector``)
     - the summary's capture gate, which opens exactly when it loaded before
   * - top: each lane's defect count at the east port (``u_result_merge.res_defects``)
     - a gate a lane, opened while the lane offers a count or the register holds one
   * - top: error counters (``u_pix_regs``)
     - one gate for the west strip's three counters and one for the east strip's two, opened when one of them counts or clears

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``pix_clk``
     - 8.47 ns
     - lanes, band split, sequencer, result merge, summaries, FIFO write side, pixel-domain registers
   * - ``hclk``
     - 10.0 ns, asynchronous
     - register port, FIFO read side

There are no generated clocks.
Single bits cross with ``arc_sync`` (two flip-flops); the register port's request and acknowledge cross so, and its address and data are held stable while they cross.
The FIFO pointers cross in Gray code.
Crossings are bounded in the SDC by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.

``pix_rst_n`` is asserted asynchronously and released in the pixel domain through seven ``arc_reset_sync`` synchronizers, one for each strip (``u_pix_reset_west``, ``u_pix_reset_north``, ``u_pix_reset_east``) and one for each lane's ``rst_n`` pin (``u_lane0_reset`` to ``u_lane3_reset``). Their first stages stand together at the pin. The west and north strips' second stages stand by the logic that they release and each lane's at the lane's ``rst_n`` pin. From release 2.4 the east strip's second stage stands at the pin with the first stages, because the pin's input delay and the clock tree's latency at the register that the port delays count from lie inside its recovery bound of one pixel period, no row of the east strip is within the rest, and the channels between the lanes hold no logic; its release to the east strip has a whole pixel period from the flop. Every pixel-domain register leaves reset two pixel clocks after the pin rises. Where the pin rises within the setup and hold window of a pixel clock edge, the seven synchronizers can resolve on neighbouring edges, and the unequal delay cells before their clear pins (release 2.4) widen that window by about 0.19 ns at slow, so the strips and lanes leave reset within one edge of each other. The review of release 2.4 traced the pixel path and found no loss when a lane leaves reset one edge after the band split (design review, row AB11); no run places the release in that window.
Each synchronizer is cleared by the pin, so assertion stays asynchronous everywhere.
``hresetn`` is released synchronously to ``hclk``, as AHB-Lite requires, and resets the register port directly, so that an access in the first cycle after it is captured; from release 2.2 the FIFO registers are refused in that cycle (Both resets, below).
The FIFO's two sides are reset by either reset, so the pointers always start equal. ``hresetn`` clears the read side directly, as it clears the register port, and ``pix_rst_n`` reaches it through an ``arc_reset_sync`` in ``hclk`` (``u_summary_fifo.u_read_reset``). The write side is released by the north strip's pixel reset stage ANDed with ``hresetn`` synchronized into the pixel clock at the ``hresetn`` pin (``u_host_reset_pix``). Both inputs of that AND are pixel-clock flops that rise only on a clock edge, so the combined release cannot glitch.
In ``test_mode`` the synchronizers are bypassed.

From release 2.1 a signal that a reset changes at once reaches only flops that the same reset clears, a synchronizer, one sampling flop, or data that the handshake keeps unsampled while it can change (reset-domain crossings, below).
Three registers take no reset for that reason: the pixel side's read data (``u_pix_regs.rdata``) and the bus side's held request (``u_ahb_slave.request_address``, ``request_write`` and ``request_wdata``).
Each is loaded through a clock gate whose enable is one flop that a reset can only clear, so no reset loads or changes them, and each holds its value from its load until the next access loads it.
The bus slave reads ``pix_ready`` (``u_pix_ready``, which ``pix_rst_n`` clears at once) through one flop, ``u_ahb_slave.pix_alive``, and the FIFO read side's reset (``u_summary_fifo.u_read_reset``) through another, ``u_ahb_slave.fifo_alive``; ``hresetn`` sets ``pix_alive`` and, from release 2.2, clears ``fifo_alive`` to the closed value (it set it in release 2.1). The summary writer reads the FIFO's write-side readiness for its drop count through one flop, ``u_summary.drop_taken``, which only the writer's own reset clears.

Reset of one domain alone
^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``pix_rst_n`` alone
     - Every pixel-domain register returns to its reset value: history cleared and idle, offsets zero and invalid, sums invalid, thresholds 255, counters 0 (``SUM_DROPS`` included), no word in flight, ``res_valid`` low. The FIFO is emptied on both sides. A pixel-domain access in progress ends with ERROR unless the reset comes in its last wait state or later (below), and later ones get ERROR until the release has crossed. ``SUM_LEVEL``, ``SUM_HEAD`` and ``SUM_POP`` get ERROR while ``u_ahb_slave.fifo_alive`` shows the FIFO's read side in reset (below). The memories keep their contents, which are not used until stored again. The pixel read data register keeps its last word, which is not returned again.
   * - ``hresetn`` alone
     - The register port returns to idle and an access in progress is lost. The FIFO is emptied on both sides, and summaries offered while its write side is in reset are dropped and counted. ``SUM_LEVEL``, ``SUM_HEAD`` and ``SUM_POP`` get the two-cycle ERROR in the first cycle after the release and answer from the second (Both resets, below). Pixel traffic, results and every pixel-domain register, ``SUM_DROPS`` included, continue unchanged. The held request keeps its last address and data, which the pixel side does not take again.
   * - both
     - Both of the above, with the replies of the first cycles given exactly under Both resets, below.

Minimum reset lengths: ``pix_rst_n`` and ``hresetn`` are each held low for at least 40 ns (4 ``hclk`` cycles, 4.7 pixel clocks at 118 MHz and 5.2 at 130 MHz).
This covers the two-stage synchronizers of the other clock, and lets the register port drop a request at least two pixel clocks before the pixel side leaves reset, so the pixel side never takes a stale request.

While ``hresetn`` is low, ``hreadyout`` is 1 and ``hresp`` 0. A pixel reset clears ``res_data_0`` to ``res_data_3`` to 0, and they stay 0 until the first result word after it. A reset that asserts after an access's reply, while its handshake returns to 0, leaves the next access after the release at its undisturbed timing.

The outcomes below are exact when the reset asserts away from the edges named, and a testbench checks them as stated.
Each is stated by the edge at which the assertion reaches the flops that sample it: ``u_pix_ready`` and ``u_summary_fifo.u_read_reset`` for a bus access, the FIFO's write-side readiness for a push.
In an RTL simulation that is the instant of the assertion at the pin. In the layout the pin's paths to those flops are bounded, not zero (``pix_rst_n`` into ``hclk`` by 10.0 - 3.4 = 6.6 ns after the pin, ``hresetn`` into the pixel clock by 7.69 - 5.0 = 2.69 ns plus the synchronizer's clear to output), so a simulation of the netlist with delays places each assertion at least that far before the edge it names.
Where a reset asserts within a flop's setup and hold window of such an edge, either of the two outcomes on each side of the edge can occur, each in its own exact form: no count is off by more than the one summary of that edge, and no reply of a pixel-domain register is torn.

Edges of a summary push. Let ``m`` be the edge at which the east port register launches a result word with ``res_sector``, one edge before the classifier samples it.
The four summaries of the sector that it ends are offered to the FIFO one a clock, lane ``L`` in the clock that ends at edge ``m+3+L``, and a summary is written at that edge if the FIFO's write side is ready during that clock.
A summary that is not written is counted in ``SUM_DROPS`` from edge ``m+5+L`` (``m+4+L`` in release 2.0): the drop decision is taken into ``u_summary.drop_taken`` at ``m+3+L``, added to the writer's ``drops`` at ``m+4+L``, and to the counter at ``m+5+L``.
A mark that arrives while a set is still being offered abandons it: if the next ``res_sector`` leaves the east ports at ``m' = m+1+j``, lane ``j`` of the first set is still offered in the clock that ends at ``m+3+j``, lanes ``j+1`` to 3 are abandoned and counted (3 - ``j`` summaries, from edge ``m'+4``, ``m'+3`` in release 2.0), and the new set's lane ``L`` is offered in the clock that ends at ``m'+3+L``.
A mark at lane 0 (``m' = m+1``) abandons three summaries and one at lane 2 (``m' = m+3``) abandons one.
Every count reaches ``SUM_DROPS`` exactly one pixel clock later than in release 2.0; the number counted does not change.

FIFO full. A write side that is ready in a clock writes that clock's summary, and readiness is the FIFO's own combinational flag (not full and out of reset), so with the reader stalled and ``n`` entries left (13, 14 or 15) before a set of four, lanes 0 to ``15-n`` are written and lanes ``16-n`` to 3 are dropped: ``SUM_DROPS`` rises by 1, 2 or 3, ``SUM_LEVEL`` reads 16, and the 16 summaries read back are the ``n`` earlier ones in order followed by lanes 0 to ``15-n`` of the set.

``hresetn`` alone during a push. ``hresetn`` asserted at time ``T`` puts the FIFO's write side in reset at once (through ``u_host_reset_pix``) and empties both sides. The write side leaves reset at the pixel edge ``R`` at which ``u_host_reset_pix`` releases, the second or third pixel edge after ``hresetn`` rises.

- A summary offered in a clock that ends before ``T`` is written and then erased by the reset, uncounted.
- A summary offered in a clock that ends at an edge after ``T`` and at or before ``R`` is dropped and counted once, from two edges after its own, as above.
- A summary offered in a clock that ends after ``R`` is written and can be read once the read side has left reset.
- Abandoned summaries are counted as above whatever the reset does.

So ``hresetn`` asserted in the clock that ends at edge ``m+3+k`` (``k`` = 0 to 3, lane ``k`` being offered) and held until all of the set's lanes have been offered (40 ns covers it) counts lanes ``k`` to 3: ``SUM_DROPS`` rises by ``4-k``. Asserted before that set's first offer (and held past its last) it rises by 4; asserted after edge ``m+6`` it does not rise. With a mark that abandons a set at lane ``j`` (0 or 2), ``SUM_DROPS`` rises by 3 - ``j`` plus the number of summaries of both sets offered in clocks that end after ``T`` and at or before ``R``. No summary is written after ``T`` that a read can return before ``R``, and none is counted twice.

``pix_rst_n`` alone during a push. The summary writer, the drop count and the FIFO are all cleared: the set in progress and every summary in the FIFO are lost, none of them is counted, and ``SUM_DROPS`` reads 0. The first ``res_sector`` after the release starts sector 0 and writes nothing.

A bus access to a pixel-domain register when ``pix_rst_n`` asserts. Let the access have ``W`` wait states undisturbed, and number the hclk cycles of its data phase from 1 (the cycle after its address phase) to ``W+1`` (the cycle with ``hreadyout`` high); cycle ``W`` is the one in which the acknowledge has passed its synchronizer.

- Asserted in the address phase or in data-phase cycle ``c`` from 1 to ``W-1``: the reply is ERROR, in its two-cycle form. ``u_ahb_slave.pix_alive`` shows the reset in cycle ``c+1``, cycles ``c+2`` (``hresp`` high, ``hreadyout`` low) and ``c+3`` (both high) are the ERROR, and the data phase ends with cycle ``c+3``. For ``c = W-1`` that is one cycle after an undisturbed reply would have ended.
- Asserted in cycle ``W`` or ``W+1``: the reply is OKAY, in cycle ``W+1``, with the word as the read defined it (for a read) or the write's own effect (which the reset then clears).
- Never: an ERROR of one cycle, ``hresp`` high with ``hreadyout`` high in the first ERROR cycle, or an OKAY read with any other word.

The read word is loaded into ``u_pix_regs.rdata`` at the pixel edge at which the acknowledge rises, and the slave takes it at the end of cycle ``W``, only if ``pix_alive`` shows the pixel domain alive in that cycle.
``pix_alive`` sampled ``u_pix_ready`` at the start of cycle ``W``, one full hclk after the acknowledge synchronizer's first stage caught the acknowledge, which is itself after the load. A reset that tears the load at its own edge has therefore cleared ``u_pix_ready`` at least one hclk before ``pix_alive`` samples it, and the reply is ERROR; a reset after the load cannot change ``rdata``, which takes no reset. This holds while the assertion reaches ``u_pix_ready`` less than one hclk period (less setup) after it reaches the pixel registers.

A bus access when ``hresetn`` asserts is lost, and the bus master, which ``hresetn`` also resets, takes no reply. A pixel-domain write that it interrupts either takes effect with its own address and data, or does not take effect; it does not take effect if ``hresetn`` asserts before the request rises (the end of data-phase cycle 2), and it has taken effect if ``hresetn`` asserts in cycle ``W`` or later. No reset changes the held address, write flag or data, so the pixel side takes them whole or not at all.

``SUM_POP`` when an entry becomes visible. Let ``V`` be the ``hclk`` edge at which the synchronized write pointer (``u_summary_fifo.g_pointer_sync*.u_write_to_read.data_out``) first shows the entry; ``SUM_LEVEL`` counts it from ``V``. The head registers and the registered empty flag load together one edge later, at ``V+1``, and a pop acts on the flag that its own read returned. A ``SUM_POP`` whose data phase ends at ``V+1`` returns 0 and removes nothing; one whose data phase starts at ``V+1`` returns the entry and removes it. No summary is removed unread.

The FIFO registers when ``pix_rst_n`` asserts. The assertion clears ``u_summary_fifo.u_read_reset`` and the read side at once, and ``u_ahb_slave.fifo_alive`` samples it at the next ``hclk`` edge ``A``. A ``SUM_LEVEL``, ``SUM_HEAD`` or ``SUM_POP`` whose address phase ends after ``A``, while ``fifo_alive`` shows the read side in reset, gets the two-cycle ERROR and pops nothing. One whose address phase ends at ``A`` itself is taken, because the slave decides at ``A`` from what ``fifo_alive`` sampled one edge earlier: it is answered OKAY with no wait state and 0, the emptied read side's word, and pops nothing. ``u_read_reset`` releases at the second ``hclk`` edge after ``pix_rst_n`` rises and ``fifo_alive`` follows at the third, so an address phase that ends at the third edge or earlier gets ERROR, and from the fourth edge on these registers read an empty FIFO until summaries are written again. Since the reset empties both sides of the FIFO, "pops nothing" shows only as an empty FIFO from the fourth edge and the next summaries read from the first one in order. A read of one of them in whose data phase the assertion falls is answered OKAY with an undefined word, since ``hrdata`` is a function of read-side registers that the reset clears during that data phase (below). After ``hresetn`` alone the read side leaves reset on the same edge as the register port, but ``fifo_alive`` leaves it one edge later, so these registers get the two-cycle ERROR in the first cycle and answer OKAY from the second (Both resets, below).

Both resets, and the first cycles after ``hresetn``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Let ``E0`` be the last ``hclk`` edge before ``hresetn`` rises, ``E1`` the first after it, ``E2`` the next, and so on. An access "at ``Ek``" is one whose address phase ends at ``Ek`` with any earlier access ended at or before ``Ek``.
Let ``P`` be the first ``hclk`` edge after ``pix_rst_n`` rises (the edge at which ``u_pix_ready`` and ``u_summary_fifo.u_read_reset`` first sample it high).
Both synchronizers release at ``P+1``, and ``pix_alive`` and ``fifo_alive`` sample the release at ``P+2``, so an access at ``P+3`` is the first that sees it.
``hresetn`` sets ``pix_alive`` and clears ``fifo_alive``, so at ``E1`` a pixel-domain access is taken and a FIFO register access is refused. From ``E2`` on each flop shows what it sampled.
These rules hold for any order of the two releases, with ``pix_rst_n`` released at least setup away from an ``hclk`` edge:

- ``ID``: OKAY with no wait state and ``0x4D415243``, at every ``Ek`` from ``E1``.
- ``SUM_LEVEL``, ``SUM_HEAD``, ``SUM_POP``: the two-cycle ERROR (data-phase cycle 1 with ``hresp`` high and ``hreadyout`` low, cycle 2 with both high), popping nothing, at ``E1`` and at every ``Ek`` up to ``P+2``; from the later of ``E2`` and ``P+3``, OKAY with no wait state and the emptied FIFO (``SUM_LEVEL`` 0, ``SUM_HEAD`` 0, ``SUM_POP`` 0) until summaries are written again.
- A pixel-domain register: at ``E1``, if ``u_pix_ready`` has not released before ``E1`` (``P`` at ``E0`` or later), the access is taken and then refused: data-phase cycle 1 is an OKAY wait state (``hreadyout`` low, ``hresp`` low), cycle 2 has ``hresp`` high and ``hreadyout`` low, cycle 3 both high, so the ERROR ends at ``E4``. At each ``Ek`` from ``E2`` to ``P+2``, the two-cycle ERROR. From ``P+3`` (and at ``E1`` if ``u_pix_ready`` had released before it), OKAY with the wait states of an undisturbed access (Access timing in the interface note) and the register's value, its reset value if ``pix_rst_n`` was asserted.
- ``hresetn`` alone (``pix_rst_n`` high throughout, so ``P`` long before ``E0``): ``ID`` and pixel-domain registers are answered normally from ``E1``; the FIFO registers get the two-cycle ERROR at ``E1`` and are answered from ``E2``.

With both resets asserted for at least the minimum length and ``pix_rst_n`` released ``d`` ``hclk`` cycles after ``hresetn`` and in the same phase (``P`` = ``E(d+1)``), that gives:

.. list-table::
   :header-rows: 1
   :widths: 16 14 36 34

   * - access at
     - ``ID``
     - pixel-domain register
     - ``SUM_LEVEL``, ``SUM_HEAD``, ``SUM_POP``
   * - ``E1``
     - OKAY, 0 wait
     - one wait state, then the two-cycle ERROR (ends at ``E4``)
     - two-cycle ERROR
   * - ``E2`` to ``E(d+3)``
     - OKAY, 0 wait
     - two-cycle ERROR
     - two-cycle ERROR
   * - ``E(d+4)`` on
     - OKAY, 0 wait
     - OKAY, wait states as Access timing, reset value
     - OKAY, 0 wait, empty FIFO

So for ``d`` = 0, 1, 2 and 3 normal service begins at ``E4``, ``E5``, ``E6`` and ``E7``: released together, both kinds of register are refused at ``E1``, ``E2`` and ``E3``; released one cycle apart, at ``E1`` to ``E4``; and so on.
Release 2.1 answered a FIFO register at ``E1`` with OKAY from a read side still in reset (review row W1), and then ERROR to ``E(d+3)``.
The pixel phase, the phase of ``pix_clk`` against ``hclk``, moves none of these edges, since every flop named here is clocked by ``hclk``; it only chooses between the two wait-state counts of the first OKAY pixel-domain access.

Reset-domain crossings
^^^^^^^^^^^^^^^^^^^^^^

A reset-domain crossing is a path from a flop that a reset port's assertion clears (or sets), or from a reset net, into the data pin or the enable of a flop that the same assertion does not clear.
The enable of an ``arc_clock_gate`` counts as the enable of every flop that the gate clocks, so a gate whose flops are all cleared by the assertion that drives its enable is not a crossing.
The crossings are taken in the functional mode, with ``test_mode`` at 0; the paths that ``test_mode`` opens around the reset synchronizers are crossings of the capture mode and are listed with it (Test).
Paths that end at an output port are not crossings of the block; the one that matters, ``hrdata`` from the FIFO's read side, is described below.
Names are RTL hierarchical names under the top, with ``*`` as the only wildcard (it matches any characters, bit and generate indices included); a flop's name matches however synthesis suffixes it.

Flops that ``hresetn`` clears when it asserts:

- every flop of ``u_ahb_slave`` except ``request_address``, ``request_write`` and ``request_wdata``, which take no reset: ``state``, ``select``, ``request``, ``access_address``, ``access_write``, ``hold_load``, ``hreadyout``, ``hresp``, ``pixel_rdata_held``, ``pix_alive`` (set to 1), ``fifo_alive`` (cleared to 0) and ``u_acknowledge_sync.*``;
- ``u_host_reset_pix.*``, and through it (``fifo_write_rst_n``) the FIFO's write side: ``u_summary_fifo.write_binary*``, ``u_summary_fifo.write_gray*``, ``u_summary_fifo.g_entry*.value*`` and ``u_summary_fifo.g_pointer_sync*.u_read_to_write.*``;
- the FIFO's read side, directly: ``u_summary_fifo.read_binary*``, ``u_summary_fifo.read_gray*``, ``u_summary_fifo.read_empty``, ``u_summary_fifo.read_data*`` and ``u_summary_fifo.g_pointer_sync*.u_write_to_read.*``.

Flops that ``pix_rst_n`` clears when it asserts:

- the reset synchronizers ``u_pix_reset_west.*``, ``u_pix_reset_north.*``, ``u_pix_reset_east.*``, ``u_lane0_reset.*`` to ``u_lane3_reset.*``, ``u_pix_ready.*`` and ``u_summary_fifo.u_read_reset.*``;
- through them every flop of ``u_band_split``, ``u_sequencer``, ``u_lane0`` to ``u_lane3``, ``u_result_merge`` and ``u_summary`` (``drop_taken`` included), every flop of ``u_pix_regs`` except ``rdata``, which takes no reset, and both sides of the FIFO as listed for ``hresetn``.

Neither reset clears the other's flops otherwise: ``pix_rst_n`` clears nothing in ``u_ahb_slave`` or ``u_host_reset_pix``, and ``hresetn`` clears nothing in the pixel domain outside the FIFO's write side and ``u_host_reset_pix``.

Every crossing, with its handling (a synchronizer, one sampling flop, or held data that the handshake keeps unsampled while it can change). A path is covered by a row when its start (a flop or reset synchronizer named in ``from``) and its end flop (``to``) match the row; a crossing that no row covers, or a row that covers no crossing, is an error.

.. list-table::
   :header-rows: 1
   :widths: 10 26 26 12 26

   * - reset
     - from
     - to
     - handling
     - reason
   * - ``hresetn``
     - ``u_host_reset_pix.second_stage``
     - ``u_summary.drop_taken``
     - sampling flop
     - Its fall takes the FIFO's write-side readiness low at once, and readiness reaches only this flop of the writer, which only the writer's reset clears; the drop count adds the flop's value a clock later.
   * - ``hresetn``
     - ``u_summary_fifo.write_gray*``
     - ``u_summary.drop_taken``
     - sampling flop
     - The write pointer feeds the full flag in readiness and is cleared at once with the write side; readiness reaches only this flop.
   * - ``hresetn``
     - ``u_summary_fifo.g_pointer_sync*.u_read_to_write.data_out``
     - ``u_summary.drop_taken``
     - sampling flop
     - The synchronized read pointer feeds the full flag in readiness and is cleared at once with the write side; readiness reaches only this flop.
   * - ``hresetn``
     - ``u_ahb_slave.request``
     - ``u_pix_regs.u_request_sync.first_stage``
     - synchronizer
     - The request falls at once and crosses through the pixel side's two-flop synchronizer, as in normal operation.
   * - ``hresetn``
     - ``u_ahb_slave.hold_load``
     - ``u_ahb_slave.request_*``
     - held data
     - The one-flop enable of the held request's clock gate is high only in PIX_DATA, before the request rises, and a reset can only clear it, so a reset never loads the held request while the pixel side may take it, and a load that it cuts is never taken.
   * - ``hresetn``
     - ``u_ahb_slave.access_address*``
     - ``u_ahb_slave.request_address*``
     - held data
     - Copied into the held address only in PIX_DATA, when the request is low and the pixel side takes nothing.
   * - ``hresetn``
     - ``u_ahb_slave.access_write``
     - ``u_ahb_slave.request_write``
     - held data
     - Copied into the held write flag only in PIX_DATA, when the request is low and the pixel side takes nothing.
   * - ``pix_rst_n``
     - ``u_pix_ready.second_stage``
     - ``u_ahb_slave.pix_alive``
     - sampling flop
     - pix_ready falls at once and reaches only this flop, which the slave's state, hresp, hreadyout and held read data read instead.
   * - ``pix_rst_n``
     - ``u_summary_fifo.u_read_reset.second_stage``
     - ``u_ahb_slave.fifo_alive``
     - sampling flop
     - The read side's reset falls at once and reaches only this flop, which gives SUM_LEVEL, SUM_HEAD and SUM_POP the ERROR response while the read side is in reset.
   * - ``pix_rst_n``
     - ``u_pix_regs.acknowledge``
     - ``u_ahb_slave.u_acknowledge_sync.first_stage``
     - synchronizer
     - The acknowledge falls at once and crosses through the slave's two-flop synchronizer, as in normal operation.
   * - ``pix_rst_n``
     - ``u_pix_regs.read_load``
     - ``u_pix_regs.rdata*``
     - held data
     - The one-flop enable of the read data's clock gate is high only in the clock before the acknowledge rises and a reset can only clear it, so no reset loads rdata; a load that the reset cuts at its own edge is answered with ERROR.
   * - ``pix_rst_n``
     - ``u_pix_regs.threshold_word*``
     - ``u_pix_regs.rdata*``
     - held data
     - Taken only at the load edge; a reset that meets that edge tears the load, and pix_alive then shows the reset before the slave takes the word, so the reply is ERROR.
   * - ``pix_rst_n``
     - ``u_pix_regs.west_word*``
     - ``u_pix_regs.rdata*``
     - held data
     - Taken only at the load edge, as the threshold word.
   * - ``pix_rst_n``
     - ``u_pix_regs.east_word*``
     - ``u_pix_regs.rdata*``
     - held data
     - Taken only at the load edge, as the threshold word.
   * - ``pix_rst_n``
     - ``u_pix_regs.address*``
     - ``u_pix_regs.rdata*``
     - held data
     - The threshold bit of the copied address selects the word only at the load edge, as the threshold word.

Candidates that are not crossings, and why:

- The FIFO's write side into its read side (``write_gray`` into ``u_write_to_read``, the entries into the head register ``read_data``) and back (``read_gray`` into ``u_read_to_write``): each reset clears both sides, through ``u_summary_fifo.u_read_reset`` on the read side and ``fifo_write_rst_n`` on the write side, so source and end are cleared by the same assertion.
- The FIFO's read side into the bus slave: no slave flop samples ``read_empty``, ``read_data`` or ``read_level``; they reach only ``hrdata``, an output port, through the read-data multiplexer. The read side's reset reaches the slave through ``fifo_alive`` alone (above). ``fifo_pop`` runs from the slave into the read side, which both resets clear.
- The summary writer into the FIFO's write side (``fifo_write``, ``fifo_data``, the entry gates' enables): ``pix_rst_n`` clears both, and under ``hresetn`` the path runs from flops that it does not clear into flops that it does.
- The held request into the pixel side's copy (``address``, ``write``, ``cfg_wdata``) and the read data into ``pixel_rdata_held``: the sources take no reset, so no assertion changes them.
- Every lane pin: the lanes and the top logic on both sides are cleared by ``pix_rst_n`` and untouched by ``hresetn``.

``hrdata`` from the FIFO's read side. ``hrdata`` for ``SUM_LEVEL``, ``SUM_HEAD`` and ``SUM_POP`` is a function of ``hclk`` registers of the read side, which ``pix_rst_n`` clears at once through ``u_read_reset``. Reads whose address phase ends after ``fifo_alive`` has sampled the reset get ERROR, but a read in whose data phase ``pix_rst_n`` asserts returns an undefined word with OKAY, and one whose address phase ends at the edge at which ``fifo_alive`` samples the assertion is answered OKAY with 0 from a read side already in reset (Reset of one domain alone). Both come from the one-edge latency of sampling an asynchronous assertion. Refusing them would need the reset itself in the slave's decision flops, a crossing into several flops, or a wait state on every FIFO read, which the drain rate of review row R4 rules out. Under ``hresetn`` the bus master is in reset too and takes no reply. This is the one path from a reset-cleared flop to a reply that release 2.1 leaves unhandled, because keeping those reads at zero wait states with an emptying FIFO needs the read side to leave a register that the reset does not clear.

Test
^^^^

Full scan uses mux-D scan flip-flops, swapped in after the floorplan and stitched by location after the first placement.
Chains stay within one clock domain and hold about 1,000 flip-flops or fewer: five in each lane and four in the top (24 at the top ports), three on the pixel clock and one on hclk.
No chain ends on a synchronizer's first stage.
Clock gates are ``arc_clock_gate`` around ``sg13g2_slgcp_1``, with ``scan_en`` on the test enable.
In shift mode (``scan_en`` = 1, ``test_mode`` = 1) both clocks run at 40 ns.

Scan capture
~~~~~~~~~~~~

Stuck-at patterns are captured with ``scan_en`` = 0 and ``test_mode`` = 1, so every scan flip-flop takes its functional input and the reset synchronizers pass ``pix_rst_n`` and ``hresetn`` straight to the flip-flops that they clear.
Both clocks run at 40 ns, as in shift, and every port is budgeted at 40% of the period against its clock.
The test controller must meet these rules:

- It pulses one clock domain per capture cycle, ``pix_clk`` or ``hclk``, never both. Paths between the domains are bounded to 40 ns in capture but take no hold check, which is only safe when their launch and capture pulses never fall in the same cycle.
- It holds ``scan_en`` low and ``test_mode`` high for the whole capture cycle.
- It changes ``pix_rst_n`` and ``hresetn`` only between capture pulses. A release is timed as an input of the reset's own clock, with recovery and removal checked, and reaches the other clock's flip-flops as a crossing, bounded but with no removal check.
- Successive pulses, of one clock or of both, are at least 40 ns apart.

With ``test_mode`` at 1 the synchronizers pass the port resets through, so these reset-domain crossings open in capture mode alone.
Each is handled by the rules above, because the reset does not change while either clock pulses:

- ``pix_rst_n`` through the bypass of ``u_pix_ready`` into ``u_ahb_slave.pix_alive``, and through the bypass of ``u_summary_fifo.u_read_reset`` into the read side's clear pins and ``u_ahb_slave.fifo_alive``;
- ``hresetn`` through the bypass of ``u_host_reset_pix`` into the FIFO write side's clear pins, and through the write-side readiness into ``u_summary.drop_taken``;
- ``pix_rst_n`` and ``hresetn`` into the clear pins of every flop of their own domains, which shift mode shares.

The sign-off's crossing entries for capture name each reset port as an asynchronous source with that reason, and the project's reset-domain check reads the functional mode only.

Leaving test mode. Shift and capture leave arbitrary values in every scan flip-flop, and the logic does not recover from every such state by itself (a request left high with the slave idle, unequal FIFO pointers, a lane's ``slot_pointer`` with no bit or more than one bit set), and each synchronizer output switches from the pin to its scan-loaded second stage when ``test_mode`` falls.
``test_mode`` and ``scan_en`` therefore change only while ``pix_rst_n`` and ``hresetn`` are both asserted, and both resets stay asserted for at least 40 ns after ``test_mode`` falls and are then released as in functional mode.
Every synchronizer output is low on both sides of the switch, so the switch cannot glitch, and the registers without reset are not used until an access loads them.
Left without the resets, the states above persist: a request left high with the slave idle is acknowledged and never dropped, so the next pixel-domain access keeps ``hreadyout`` low until ``hresetn``. FIFO pointers ``n`` apart read as a ``SUM_LEVEL`` of ``n`` mod 32 (27, for example) until either reset, and a ``slot_pointer`` with no bit or two bits set corrupts the result bytes until ``pix_rst_n`` (design review, row Z2).

Speed grades
------------

From release 2.0 the block is sold in two grades, which share one layout at each level.

.. list-table::
   :header-rows: 1

   * - grade
     - ``pix_clk``
     - setup uncertainty
     - sign-off configurations
   * - 118 MHz
     - 8.47 ns
     - 0.255 ns
     - ``arc_lane``, ``mekong_arc``
   * - 130 MHz
     - 7.69 ns
     - 0.231 ns
     - ``arc_lane_130mhz``, ``mekong_arc_130mhz``

Only the pixel clock moves.
The function, the ports and pins, the outlines, the memories and channels, ``hclk`` at 10.0 ns, scan shift at 40 ns, the corners and the 5% derates stay as they are.
The port delays stay in nanoseconds (west 3.4 ns in, east 3.8 ns out, AHB 5.0 ns in and out at ``hclk``), and the latency stays at exactly 14 pixel clocks, because the classifier's delay count does not change with the grade.
The layout is built and repaired against the 130 MHz constraints, and both grades are signed off on it.
The testbench runs at each configuration's pixel period.

Budgets at 7.69 ns
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - item
     - 118 MHz
     - 130 MHz
   * - register to register, after uncertainty
     - 8.215 ns
     - 7.459 ns
   * - crossing bound of one pixel period
     - 8.47 ns
     - 7.69 ns
   * - west ports, port to first register
     - 4.8 ns
     - 4.06 ns
   * - east ports, last register to port
     - 4.4 ns
     - 3.66 ns
   * - AHB ports from and to ``hclk`` flops
     - 4.7 ns
     - 4.7 ns
   * - memory read (6.42 to 6.67 ns at slow), left after derate and uncertainty
     - about 1.1 ns
     - about 0.46 ns

Every register path loses 0.756 ns.
A path from a pixel-clock flop to an ``h*`` output under the one-period crossing bound would keep only 7.69 - 5.0 = 2.69 ns, so ``hrdata`` leaves ``hclk`` flops only.
The memories' read data registers stay at their pins, since only 0.1 to 0.15 ns is left after the capture flop's setup.
The lane's port budgets are derived once at 7.69 ns and used by both lane configurations (lane port budgets note).
Reset lengths are unchanged: 40 ns is 5.2 pixel clocks at 7.69 ns, which still covers the two-stage synchronizers and the handshake.

Changes for the faster clock
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every endpoint with less than 0.756 ns of setup slack at 118 MHz, at the worse of the sign-off and the flat reading on release 1.2's layouts, gets a fix at its cause (run record "Release 2.0").
The families and their fixes are:

- Register read. The lane's threshold read now leaves a flop inside the lane (``cfg_rdata`` is registered, one pixel clock after ``cfg_address``), so the read no longer makes a combinational round trip through half the lane. In the top the read is pipelined inside the handshake: the offset groups are taken at the lanes' east edges on the execute edge as before, one pre-select register stands by each group of data (thresholds with the status and the framing, line and miss counters in the west, offsets with the drop and align counters in the east, whose select and load strobe are copies one clock behind the west ones), and the final select into the read data register is made on the edge on which the acknowledge rises. No single-cycle path runs from the held address to the read data across the die, and no wait state is added, because the bus side takes the read data only after the acknowledge has crossed its two-stage synchronizer (interface note, Access timing).
- Counter clears. Each counter's clear strobe, ``clear_all`` from ``CONTROL`` bit 1 included, is registered beside its counter. A counter is then zeroed one pixel clock after the write's execute edge, on the edge on which the write's acknowledge rises, so the bus still sees the write end after the zeroing.
- Bus read data. ``SUM_HEAD``, ``SUM_POP`` and ``SUM_LEVEL`` are read from ``hclk`` registers that are loaded from the FIFO once its synchronized write pointer shows an entry, with the next entry fetched on a pop, so that a pop followed at once by a head read costs no wait state. A ``SUM_HEAD`` read sees an entry 4 ``hclk`` cycles after it was written instead of 3, while ``SUM_LEVEL`` still counts it after 3, and every read after the ``SUM_LEVEL`` read that counted an entry finds it. A pop acts on the registered empty flag that its own read returned, so a pop never removes a summary that it did not return.
- Pixel reset release. Each strip (west, north, east) and each lane's ``rst_n`` pin has a two-stage synchronizer of its own. The seven first stages sit together at the ``pix_rst_n`` pin and each second stage by the logic that it releases (from release 2.4 the east strip's at the pin, Clocks and resets), and each first stage feeds only its own second stage, as a synchronizer must. Each synchronizer is asserted asynchronously by the pin. The FIFO's write side is released by the north strip's synchronizer ANDed with ``hresetn`` synchronized into the pixel clock at the ``hresetn`` pin. Each reset path is bounded by the clock of the synchronizer that it reaches, and the lanes' ``rst_n`` has a budget of its own.
- Offset estimator. It keeps its four stages, because reference 3's result must be ready on the edge before line 1's word 0 takes it. Its long path, from the rises beside the minimum to the final count, is shortened inside the stages: the third stage passes the larger and the smaller rise with their order, so the fourth stage makes four compares and reads the fraction from them as a thermometer code, and the neighbour picks are decoded one stage earlier.
- Correlation. The flow's last repair rounds at each level time each corner against the capacitance that the sign-off uses there (1.12 times the extraction at slow, 0.88 times at fast), extracted again after each round, so that the flow, the flat timing and the sign-off agree on the worst paths.

Floorplan
---------

Lane
^^^^

The lane's width is set by its memory row, and its height by 52% starting utilization with the scan flip-flops in.

- Memory row: four memories of 784.48 um, 20 um apart in each pair and 120 um apart at the centre, give a core 3,298 um wide. The memories sit in R0, flush with the north core edge, with their pins facing south into the logic band, and a 20 um keep-out.
- Area: 380,991 um2 of cells from synthesis, 69,934 um2 more once 4,818 flip-flops become scan flip-flops (about 14.5 um2 each), and 600,410 um2 of memories, 1,051,336 um2 in all.
- Height: 1,051,336 / 0.52 / 3,298 um gives 613 um, which snaps to a 616.14 um core (51.7% starting utilization). The die adds a 2.4 um margin east and west and 3.78 um north and south, for 3,302.88 x 623.70 um.
- Pins: ``in_``, ``cfg_``, clock, reset and scan inputs in the middle of the west edge; ``out_``, ``stat_`` and scan outputs on the east edge; ``halo_n_`` in the central gap of the north edge and ``halo_s_`` at the same x on the south edge, so the channel wires run straight. Signals use Metal1 to Metal5, and the supply pins are TopMetal1 straps.

The figures come from the lane's floorplan stage (``make place-lane``) at ``SHIFTS`` = 7.

Top
^^^

The top's floorplan, grid and taps are derived in the top floorplan note.
The lanes are stacked in R0 at one x with 40 um channels, inside strips for the register port (north) and the band split, sequencer, result merge and summaries (west and east).
