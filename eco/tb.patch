diff --git a/tb/README.rst b/tb/README.rst
index be36319..1d9a0f8 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -49,6 +49,8 @@ Runs
      - Covers the whole register map, as listed after this table.
    * - ``edges``
      - Saturation both ways, edge replication and halos, with the same offset reads as ``offsets``. In its 70-line sector exactly one sum of each reference saturates (reference 3 at shift -1, 2 at +2, 1 at -3), and the saturation bits must show all three.
+   * - ``counter_clear``
+     - Zeroes the five error counters with bit 1 of ``CONTROL`` while they count, as listed after this table. Nothing is read from the FIFO during the stimulus, so ``SUM_DROPS`` counts from the fifth sector mark on, and the FIFO is checked afterwards as in ``fifo_stalled``.
 
 In ``resets``, summaries only need to appear in order among the expected ones, because both resets empty the FIFO.
 Its own checks are:
@@ -71,6 +73,25 @@ In ``registers``, after the common checks, we check that:
 - IDLE, BUSY (inside an INCR burst) and unselected transfers get a zero-wait OKAY.
 - A back-to-back mix of both domains, with an ERROR in the middle, returns the right data.
 
+In ``counter_clear``, ``NAME.reg.hex`` gives the register writes with the stimulus line from which they go out and the line by which they must have ended. ``NAME.evt.hex`` gives the stimulus edge of every count that the model expects, with ``SUM_DROPS`` as an unread FIFO sees it.
+The bench records the pixel edge at which each access leaves its address phase and the edge after its reply, and a count may reach its register up to 4 clocks after its stimulus edge.
+A read must then lie between the counts that are certain and those that are possible.
+A count is certain if it comes after the end of the counter's last zeroing and settles before the read starts, and possible if it can settle after the zeroing starts and comes before the read ends.
+Its own checks are:
+
+- ``CONTROL`` is written with bit 1 alone during the history misses of an armed sector that runs past the period. The results that follow must show the history as it was.
+- ``CONTROL`` is written with bits 0 and 1 in a gap inside an armed sector. ``STATUS`` must then show the period, the armed bit and the sector count at 0, ``CONTROL`` must read 0, and the results must follow the history clear.
+- ``CONTROL`` is written with bit 1 alone at ten phases one clock apart against the drops of a sector mark, in every other sector, so that some zeroing falls on a drop.
+- ``CONTROL`` is written with bit 1 alone at 30 phases one clock apart, from 18 clocks before to 11 clocks after a framing error that follows four history misses and comes 13 clocks ahead of a broken line. Each phase is run twice, in cycles of 356 clocks, so that the bus clock meets the pixel clock at a different point on the second run and some zeroing falls on the counting clock of each of the three. Every cycle begins with a one-line sector and a broken line, so the framing and line counters hold a count from before the zeroing, which a zeroing skipped by a coinciding count would keep.
+- ``CONTROL`` is written with bit 1 and then ``SUM_DROPS`` alone, back to back, between the drops of two marks.
+- ``HISTORY_MISSES`` is written with every bit set, and the other counters must keep their counts.
+- After each of these and after the stimulus, the five counters are read back to back, ``SUM_DROPS`` first, and must lie within their bounds. Every write must have ended by its line in ``NAME.reg.hex``. The case keeps counts and words away from the last zeroing of each counter and from each history clear, so the counters after the stimulus and the results do not depend on the timing of the bus.
+
+A count that falls inside the zeroing's window is allowed either way, so the bench cannot tell a counter that keeps a count from the zeroing clock from one that loses it. A zeroing that is skipped when a count meets it fails the sweeps, because the count from before the zeroing is then kept as well.
+
+``ALIGN_ERRORS`` is checked to be 0 after each clear, but no legal stimulus can make it count.
+All four lanes take their marks from the same west registers under the same reset and have the same fixed latency, so their marks can only differ through a fault.
+
 Surviving mutants
 -----------------
 
diff --git a/tb/arc_tb.sv b/tb/arc_tb.sv
index 3f267d2..c6974c5 100644
--- a/tb/arc_tb.sv
+++ b/tb/arc_tb.sv
@@ -7,9 +7,12 @@ module arc_tb;
   localparam int MAX_LINES   = 131072;
   localparam int MAX_SUMS    = 16384;
   localparam int MAX_MARKS   = 4096;
+  localparam int MAX_WRITES  = 128;
+  localparam int MAX_EVENTS  = 8192;
   localparam int LATENCY     = 14;
   localparam int ERROR_LIMIT = 40;
   localparam int LATE_READ_SPAN = 64;  // shortest offset window read twice
+  localparam int COUNT_LAG   = 4;      // clocks from a count's stimulus edge to its register
   localparam real HCLK_PERIOD = 10.0;
 
   // REGISTER MAP
@@ -147,6 +150,8 @@ module arc_tb;
   logic [64:0]  summaries [MAX_SUMS];
   logic [192:0] offsets [MAX_MARKS];
   logic [32:0]  counts [4];
+  logic [128:0] writes [MAX_WRITES];
+  logic [64:0]  events [MAX_EVENTS];
 
   int n_stim;
   int n_exp;
@@ -155,6 +160,8 @@ module arc_tb;
   int n_sum;
   int n_off;
   int n_cnt;
+  int n_writes;
+  int n_events;
 
   // RUN SELECTION
   string this_files[$];
@@ -162,6 +169,7 @@ module arc_tb;
   bit    poll_reader;
   bit    full_rate_reader;
   bit    loose_summaries;   // pixel and bus resets remove summaries
+  bit    timed_writes;
 
   string test;
   string base;
@@ -204,6 +212,8 @@ module arc_tb;
     foreach (summaries[i])  summaries[i]  = {1'b1, 64'h0};
     foreach (offsets[i])    offsets[i]    = {1'b1, 192'h0};
     foreach (counts[i])     counts[i]     = {1'b1, 32'h0};
+    foreach (writes[i])     writes[i]     = {1'b1, 128'h0};
+    foreach (events[i])     events[i]     = {1'b1, 64'h0};
 
     foreach (this_files[i]) begin
       name = {base, this_files[i]};
@@ -219,6 +229,10 @@ module arc_tb;
     $readmemh({base, ".sum.hex"},  summaries);
     $readmemh({base, ".cnt.hex"},  counts);
     if (read_offsets) $readmemh({base, ".off.hex"}, offsets);
+    if (timed_writes) begin
+      $readmemh({base, ".reg.hex"}, writes);
+      $readmemh({base, ".evt.hex"}, events);
+    end
 
     n_stim = 0; while (n_stim < MAX_LINES && stim[n_stim][264] === 1'b0) n_stim++;
     n_exp  = 0; while (n_exp  < MAX_LINES && expected[n_exp][296] === 1'b0) n_exp++;
@@ -227,6 +241,8 @@ module arc_tb;
     n_sum  = 0; while (n_sum  < MAX_SUMS && summaries[n_sum][64] === 1'b0) n_sum++;
     n_off  = 0; while (n_off  < MAX_MARKS && offsets[n_off][192] === 1'b0) n_off++;
     n_cnt  = 0; while (n_cnt  < 4 && counts[n_cnt][32] === 1'b0) n_cnt++;
+    n_writes = 0; while (n_writes < MAX_WRITES && writes[n_writes][128] === 1'b0) n_writes++;
+    n_events = 0; while (n_events < MAX_EVENTS && events[n_events][64] === 1'b0) n_events++;
 
     $display("case %s: %0d stimulus lines, %0d results, %0d summaries, %0d sector marks",
              base, n_stim, n_exp, n_sum, n_off);
@@ -235,6 +251,7 @@ module arc_tb;
     if (n_thr != 64) complain($sformatf("%0d threshold lines, 64 expected", n_thr));
     if (n_cnt != 4) complain($sformatf("%0d counter lines, 4 expected", n_cnt));
     if (read_offsets && n_off == 0) complain("no sector marks in the offset file");
+    if (timed_writes && n_writes == 0) complain("no writes in the write file");
     for (int i = 0; i < n_exp; i++) begin
       if (expected[i][258] !== 1'b1) complain($sformatf("result line %0d lacks its valid bit", i));
       if (i > 0 && expected[i][295:264] <= expected[i-1][295:264])
@@ -1123,6 +1140,131 @@ module arc_tb;
     $display("hresetn cut a threshold write at %0d points, %0d of them took effect", step, taken);
   endtask
 
+  // COUNTER CLEARS
+  // Each counter read is bracketed by the counts of the event file. A count is certain once it
+  // falls after the end of the counter's last zeroing and settles before the read starts, and
+  // possible if it can settle after the zeroing starts and comes before the read ends.
+  // SUM_DROPS is read first, since it counts fastest.
+  localparam logic [11:0] COUNTER_REGS [5] = '{SUM_DROPS, FRAMING_ERRORS, LINE_ERRORS, HISTORY_MISSES, ALIGN_ERRORS};
+  localparam string COUNTER_NAMES [5] = '{"SUM_DROPS", "FRAMING_ERRORS", "LINE_ERRORS", "HISTORY_MISSES", "ALIGN_ERRORS"};
+
+  int access_start[$];
+  int access_end[$];
+  int zero_start [5];
+  int zero_end [5];
+  bit writes_done;
+
+  initial begin
+    writes_done = 0;
+    foreach (zero_start[i]) begin
+      zero_start[i] = -(1 << 20);
+      zero_end[i]   = -(1 << 20);
+    end
+  end
+
+  // Runs the queued accesses and records the pixel edge at which each one left its address phase
+  // and the edge after its reply.
+  task automatic run_timed(input int accesses);
+    access_start.delete();
+    access_end.delete();
+    fork
+      u_ahb.run();
+      for (int i = 0; i < accesses; i++) begin
+        @(u_ahb.accepted);
+        access_start.push_back(cyc);
+      end
+      for (int i = 0; i < accesses; i++) begin
+        while (u_ahb.replies() <= i) @(negedge hclk);
+        access_end.push_back(cyc);
+      end
+    join
+  endtask
+
+  function automatic void count_bracket(input int counter, input int read_start, input int read_end,
+                                        output int low, output int high);
+    int t;
+    low  = 0;
+    high = 0;
+    for (int i = 0; i < n_events; i++) begin
+      if (events[i][11:0] != COUNTER_REGS[counter]) continue;
+      t = int'(events[i][63:32]);
+      if (t > zero_end[counter] && t + COUNT_LAG < read_start) low++;
+      if (t + COUNT_LAG > zero_start[counter] && t <= read_end) high++;
+    end
+  endfunction
+
+  task automatic check_counter_reads(input string when);
+    int low;
+    int high;
+    string line;
+    u_ahb.acquire();
+    u_ahb.clear_replies();
+    foreach (COUNTER_REGS[c]) u_ahb.push_read(COUNTER_REGS[c]);
+    run_timed(5);
+    u_ahb.release_bus();
+    line = "";
+    foreach (COUNTER_REGS[c]) begin
+      count_bracket(c, access_start[c], access_end[c], low, high);
+      expect_okay(COUNTER_NAMES[c], u_ahb.reply_resp[c]);
+      if (u_ahb.reply_rdata[c][31:16] !== 16'h0 || int'(u_ahb.reply_rdata[c][15:0]) < low
+          || int'(u_ahb.reply_rdata[c][15:0]) > high)
+        complain($sformatf("%s: %s reads %h, expected %0d to %0d", when, COUNTER_NAMES[c],
+                           u_ahb.reply_rdata[c], low, high));
+      line = {line, $sformatf(" %0d [%0d, %0d]", u_ahb.reply_rdata[c][15:0], low, high)};
+    end
+    $display("counters %s:%s", when, line);
+  endtask
+
+  // Writes of one start line go out back to back, and must all have ended by their deadline,
+  // because the case keeps counts and words clear of that window.
+  task automatic clear_in_traffic();
+    int first;
+    int last;
+    int start;
+    int finish;
+    bit history;
+    logic [11:0] address;
+    logic [31:0] value;
+    first = 0;
+    while (first < n_writes) begin
+      start  = int'(writes[first][127:96]);
+      finish = int'(writes[first][95:64]);
+      last   = first;
+      while (last + 1 < n_writes && int'(writes[last + 1][127:96]) == start) last++;
+      while (cyc < start) @(posedge hclk);
+
+      u_ahb.acquire();
+      u_ahb.clear_replies();
+      for (int i = first; i <= last; i++) u_ahb.push_write(writes[i][43:32], writes[i][31:0]);
+      run_timed(last - first + 1);
+      history = 0;
+      for (int i = first; i <= last; i++) begin
+        address = writes[i][43:32];
+        value   = writes[i][31:0];
+        expect_okay($sformatf("write 0x%03h at line %0d", address, start), u_ahb.reply_resp[i - first]);
+        foreach (COUNTER_REGS[c]) begin
+          if (address == COUNTER_REGS[c] || address == CONTROL && value[1]) begin
+            zero_start[c] = access_start[i - first];
+            zero_end[c]   = access_end[i - first];
+          end
+        end
+        if (address == CONTROL && value[0]) history = 1;
+      end
+      u_ahb.release_bus();
+      if (access_end[last - first] > finish)
+        complain($sformatf("writes from line %0d ended at line %0d, after line %0d", start,
+                           access_end[last - first], finish));
+
+      check_counter_reads($sformatf("after the writes at line %0d", start));
+      if (history) begin
+        check_reg(STATUS, 32'h0, 32'h0000_07FF);
+        check_reg(CONTROL, 32'h0, 32'hFFFF_FFFF);
+      end
+      first = last + 1;
+    end
+    writes_done = 1;
+  endtask
+
   // END OF RUN
   task automatic check_counters();
     check_reg(FRAMING_ERRORS, counts[0][31:0], COUNT_MASK);
@@ -1163,8 +1305,12 @@ module arc_tb;
         complain($sformatf("empty FIFO read %0d gives %h", i, u_ahb.reply_rdata[i]));
     end
     u_ahb.release_bus();
-    if (dropped > 65535) dropped = 65535;
-    check_reg(SUM_DROPS, 32'(dropped), COUNT_MASK);
+    if (timed_writes) begin
+      check_counter_reads("after play");
+    end else begin
+      if (dropped > 65535) dropped = 65535;
+      check_reg(SUM_DROPS, 32'(dropped), COUNT_MASK);
+    end
   endtask
 
   // FIGURES
@@ -1226,6 +1372,7 @@ module arc_tb;
     poll_reader      = 1;
     full_rate_reader = 0;
     loose_summaries  = 0;
+    timed_writes     = 0;
     hresetn_line     = 0;
     foreach (exp_missed[i]) exp_missed[i] = 0;
     foreach (res_seen[i]) res_seen[i] = 0;
@@ -1245,6 +1392,12 @@ module arc_tb;
       end
       "fifo_stalled": poll_reader = 0;
       "resets": loose_summaries = 1;
+      "counter_clear": begin
+        poll_reader  = 0;
+        timed_writes = 1;
+        this_files.push_back(".reg.hex");
+        this_files.push_back(".evt.hex");
+      end
       default: begin
         complain({"unknown test ", test});
         finish_run();
@@ -1279,6 +1432,7 @@ module arc_tb;
       if (read_offsets) read_offset_windows();
       if (test == "arming") watch_armed_bit();
       if (test == "resets") bus_reset_in_traffic();
+      if (timed_writes) clear_in_traffic();
     join_none
     play_request = 1;
     while (!play_done()) @(posedge pix_clk);
@@ -1286,13 +1440,14 @@ module arc_tb;
     wait_hclk(10);
     if (poll_reader || full_rate_reader) stop_reader();
     else wait_hclk(1);
+    if (timed_writes) wait (writes_done);
 
     if (exp_index != n_exp)
       complain($sformatf("%0d of %0d expected results seen", exp_index, n_exp));
 
     // counters and summaries
     check_counters();
-    if (test == "fifo_stalled") begin
+    if (test == "fifo_stalled" || timed_writes) begin
       check_stalled_fifo();
     end else if (!loose_summaries) begin
       if (sum_index != n_sum) complain($sformatf("%0d of %0d summaries read", sum_index, n_sum));
