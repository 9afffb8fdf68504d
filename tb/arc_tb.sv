`timescale 1ns/1ps

`include "arc_ahb_master.sv"

module arc_tb;

  localparam int MAX_LINES   = 131072;
  localparam int MAX_SUMS    = 16384;
  localparam int MAX_MARKS   = 4096;
  localparam int MAX_WRITES  = 128;
  localparam int MAX_EVENTS  = 8192;
  localparam int MAX_CUTS    = 32;
  localparam int LATENCY     = 14;
  localparam int ERROR_LIMIT = 40;
  localparam int LATE_READ_SPAN = 64;  // shortest offset window read twice
  localparam int COUNT_LAG   = 4;      // clocks from a count's stimulus edge to its register
  localparam int PAUSE_CLOCKS = 256;   // idle stretch that splits a FIFO case in two
  localparam int SET_SETTLE  = 40;     // clocks from a mark at the east ports to a read of its set
  localparam real HCLK_PERIOD = 10.0;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDR         = 12'h000;
  localparam logic [11:0] SUM_LEVEL       = 12'h004;
  localparam logic [11:0] SUM_HEAD        = 12'h010;
  localparam logic [11:0] SUM_POP         = 12'h014;
  localparam logic [11:0] CONTROL         = 12'h020;
  localparam logic [11:0] STATUS          = 12'h024;
  localparam logic [11:0] FRAMING_ERRORS  = 12'h028;
  localparam logic [11:0] LINE_ERRORS     = 12'h02C;
  localparam logic [11:0] HISTORY_MISSES  = 12'h030;
  localparam logic [11:0] SUM_DROPS       = 12'h034;
  localparam logic [11:0] ALIGN_ERRORS    = 12'h038;
  localparam logic [11:0] OFFSET_BASE     = 12'h040;
  localparam logic [11:0] THRESHOLD_BASE  = 12'h100;
  localparam logic [31:0] ID_VALUE        = 32'h4D41_5243;
  localparam logic [31:0] STATUS_MASK     = 32'h0000_37FF;
  localparam logic [31:0] COUNT_MASK      = 32'h0000_FFFF;
  localparam logic [31:0] OFFSET_MASK     = 32'h777F_7F7F;
  localparam logic [31:0] SATURATION_MASK = 32'h7000_0000;
  localparam logic [31:0] HEAD_MASK       = 32'hFFFF_DFFF;
  localparam logic [31:0] POP_MASK        = 32'h0007_FFFF;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  // CLOCKS
  real pix_period;
  logic pix_clk;
  logic hclk;

  initial begin
    pix_period = 8.47;
    if ($value$plusargs("period_ns=%f", pix_period)) ;
    pix_clk = 1'b0;
    forever begin
      #(pix_period / 2.0) pix_clk = 1'b1;
      #(pix_period / 2.0) pix_clk = 1'b0;
    end
  end

  // An odd start phase keeps hclk edges away from the pixel clock's.
  initial begin
    hclk = 1'b0;
    #3.3;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // DESIGN
  logic        stim_rst_n;
  logic        bench_rst_n;
  logic        pix_rst_n;
  logic [63:0] pix_data [4];
  logic        pix_valid;
  logic        pix_line;
  logic        pix_sector;
  logic [63:0] res_data [4];
  logic        res_valid;
  logic        res_line;
  logic        res_sector;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [23:0] scan_out;

  assign pix_rst_n = stim_rst_n & bench_rst_n;
  assign hready    = hreadyout;

  mekong_arc dut (
    .pix_clk    (pix_clk),
    .pix_rst_n  (pix_rst_n),
    .pix_data_0 (pix_data[0]),
    .pix_data_1 (pix_data[1]),
    .pix_data_2 (pix_data[2]),
    .pix_data_3 (pix_data[3]),
    .pix_valid  (pix_valid),
    .pix_line   (pix_line),
    .pix_sector (pix_sector),
    .res_data_0 (res_data[0]),
    .res_data_1 (res_data[1]),
    .res_data_2 (res_data[2]),
    .res_data_3 (res_data[3]),
    .res_valid  (res_valid),
    .res_line   (res_line),
    .res_sector (res_sector),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (24'd0),
    .scan_out   (scan_out)
  );

  arc_ahb_master u_ahb (
    .hclk    (hclk),
    .hresetn (hresetn),
    .hsel    (hsel),
    .haddr   (haddr),
    .htrans  (htrans),
    .hwrite  (hwrite),
    .hsize   (hsize),
    .hwdata  (hwdata),
    .hready  (hready),
    .hresp   (hresp),
    .hrdata  (hrdata)
  );

  // CASE FILES
  // Each array is one bit wider than its file's lines. The extra bit is set
  // before loading and cleared by every line read, which gives the count.
  logic [264:0] stim [MAX_LINES];
  logic [296:0] expected [MAX_LINES];
  logic [256:0] mask [MAX_LINES];
  logic [32:0]  thresholds [64];
  logic [64:0]  summaries [MAX_SUMS];
  logic [192:0] offsets [MAX_MARKS];
  logic [32:0]  counts [4];
  logic [128:0] writes [MAX_WRITES];
  logic [64:0]  events [MAX_EVENTS];
  logic [128:0] cuts [MAX_CUTS];

  int n_stim;
  int n_exp;
  int n_mask;
  int n_thr;
  int n_sum;
  int n_off;
  int n_cnt;
  int n_writes;
  int n_events;
  int n_cuts;

  // RUN SELECTION
  string this_files[$];
  bit    read_offsets;
  bit    poll_reader;
  bit    full_rate_reader;
  bit    loose_summaries;   // pixel and bus resets remove summaries
  bit    timed_writes;
  bit    cut_writes;

  string test;
  string base;
  int    errors;
  bit    stim_has_reset;

  function automatic void complain(input string text);
    errors++;
    $display("ERROR %0t: %s", $realtime, text);
    if (errors >= ERROR_LIMIT) finish_run();
  endfunction

  function automatic void finish_run();
    int total;
    total = errors + u_ahb.errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches in run %s", total, test);
      $display("BENCH FAIL");
      $error("run %s failed", test);
    end
    $finish;
  endfunction

  function automatic bit file_exists(input string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case();
    string name;
    foreach (stim[i])     stim[i]     = {1'b1, 264'h0};
    foreach (expected[i]) expected[i] = {1'b1, 296'h0};
    foreach (mask[i])     mask[i]     = {1'b1, 256'h0};
    foreach (thresholds[i]) thresholds[i] = {1'b1, 32'h0};
    foreach (summaries[i])  summaries[i]  = {1'b1, 64'h0};
    foreach (offsets[i])    offsets[i]    = {1'b1, 192'h0};
    foreach (counts[i])     counts[i]     = {1'b1, 32'h0};
    foreach (writes[i])     writes[i]     = {1'b1, 128'h0};
    foreach (events[i])     events[i]     = {1'b1, 64'h0};
    foreach (cuts[i])       cuts[i]       = {1'b1, 128'h0};

    foreach (this_files[i]) begin
      name = {base, this_files[i]};
      if (!file_exists(name)) begin
        complain({"missing case file ", name});
        finish_run();
      end
    end
    $readmemh({base, ".stim.hex"}, stim);
    $readmemh({base, ".exp.hex"},  expected);
    $readmemh({base, ".mask.hex"}, mask);
    $readmemh({base, ".thr.hex"},  thresholds);
    $readmemh({base, ".sum.hex"},  summaries);
    $readmemh({base, ".cnt.hex"},  counts);
    if (read_offsets || cut_writes) $readmemh({base, ".off.hex"}, offsets);
    if (timed_writes) $readmemh({base, ".reg.hex"}, writes);
    if (timed_writes || cut_writes) $readmemh({base, ".evt.hex"}, events);
    if (cut_writes) $readmemh({base, ".cut.hex"}, cuts);

    n_stim = 0; while (n_stim < MAX_LINES && stim[n_stim][264] === 1'b0) n_stim++;
    n_exp  = 0; while (n_exp  < MAX_LINES && expected[n_exp][296] === 1'b0) n_exp++;
    n_mask = 0; while (n_mask < MAX_LINES && mask[n_mask][256] === 1'b0) n_mask++;
    n_thr  = 0; while (n_thr  < 64 && thresholds[n_thr][32] === 1'b0) n_thr++;
    n_sum  = 0; while (n_sum  < MAX_SUMS && summaries[n_sum][64] === 1'b0) n_sum++;
    n_off  = 0; while (n_off  < MAX_MARKS && offsets[n_off][192] === 1'b0) n_off++;
    n_cnt  = 0; while (n_cnt  < 4 && counts[n_cnt][32] === 1'b0) n_cnt++;
    n_writes = 0; while (n_writes < MAX_WRITES && writes[n_writes][128] === 1'b0) n_writes++;
    n_events = 0; while (n_events < MAX_EVENTS && events[n_events][64] === 1'b0) n_events++;
    n_cuts = 0; while (n_cuts < MAX_CUTS && cuts[n_cuts][128] === 1'b0) n_cuts++;

    $display("case %s: %0d stimulus lines, %0d results, %0d summaries, %0d sector marks",
             base, n_stim, n_exp, n_sum, n_off);
    if (n_stim == 0) complain("empty stimulus");
    if (n_mask != n_exp) complain($sformatf("%0d mask lines for %0d results", n_mask, n_exp));
    if (n_thr != 64) complain($sformatf("%0d threshold lines, 64 expected", n_thr));
    if (n_cnt != 4) complain($sformatf("%0d counter lines, 4 expected", n_cnt));
    if (read_offsets && n_off == 0) complain("no sector marks in the offset file");
    if (timed_writes && n_writes == 0) complain("no writes in the write file");
    if (cut_writes && n_cuts == 0) complain("no cuts in the cut file");
    for (int i = 0; i < n_exp; i++) begin
      if (expected[i][258] !== 1'b1) complain($sformatf("result line %0d lacks its valid bit", i));
      if (i > 0 && expected[i][295:264] <= expected[i-1][295:264])
        complain($sformatf("result line %0d is out of order", i));
    end
    stim_has_reset = 0;
    for (int t = 0; t < n_stim; t++) if (stim[t][259]) stim_has_reset = 1;
  endtask

  // PAUSE IN A FIFO CASE
  // The FIFO cases continue after a long idle stretch. Sets of four summaries
  // are pushed from the second sector mark on, one set at each mark.
  int pause_line;
  int sets_before_pause;
  int later_marks[$];

  function automatic void find_pause();
    int idle;
    int marks;
    pause_line = n_stim;
    idle = 0;
    for (int t = 0; t < n_stim; t++) begin
      if (stim[t][258] || stim[t][259]) begin
        if (idle >= PAUSE_CLOCKS && pause_line == n_stim) pause_line = t - idle;
        idle = 0;
      end else begin
        idle++;
      end
    end
    marks = 0;
    later_marks.delete();
    for (int t = 0; t < n_stim; t++) begin
      if (!(stim[t][258] && stim[t][257] && stim[t][256])) continue;
      if (t < pause_line) marks++;
      else later_marks.push_back(t);
    end
    sets_before_pause = marks > 0 ? marks - 1 : 0;
    if (pause_line < n_stim)
      $display("pause at line %0d after %0d sets, %0d sector marks after it", pause_line,
               sets_before_pause, later_marks.size());
    if (pause_line < n_stim && 4 * (sets_before_pause + later_marks.size()) != n_sum)
      complain($sformatf("%0d summaries expected for %0d sets", n_sum, sets_before_pause + later_marks.size()));
  endfunction

  // PIXEL SIDE
  int  cyc;                 // index of the pixel edge last taken; line t is sampled at edge t
  bit  playing;
  bit  play_request;
  bit  checking;
  int  exp_index;
  bit  exp_missed [MAX_LINES];
  bit  res_seen [MAX_LINES + 64];
  int  latency_min;
  int  latency_max;
  int  arm_line;
  int  arm_mark;            // the sector mark that ends the fourth complete sector
  logic [255:0] flag_bits;

  initial begin
    cyc          = -1;
    playing      = 0;
    play_request = 0;
    checking     = 0;
    exp_index    = 0;
    latency_min  = 1 << 30;
    latency_max  = -1;
    arm_line     = -1;
    arm_mark     = 1 << 30;
    stim_rst_n   = 1'b1;
    bench_rst_n  = 1'b0;
    pix_valid    = 1'b0;
    pix_line     = 1'b0;
    pix_sector   = 1'b0;
    foreach (pix_data[i]) pix_data[i] = '0;
    for (int i = 0; i < 32; i++) flag_bits[8*i +: 8] = 8'h80;
  end

  task automatic check_result();
    logic [255:0] got;
    logic [255:0] want;
    logic [255:0] care;
    int t;
    got = {res_data[3], res_data[2], res_data[1], res_data[0]};

    if (res_valid === 1'b1) begin
      if (cyc >= 0 && cyc < MAX_LINES + 64) res_seen[cyc] = 1;
      if (exp_index >= n_exp) begin
        complain($sformatf("result at edge %0d with no expected result left", cyc));
        return;
      end
      t    = expected[exp_index][295:264];
      want = expected[exp_index][255:0];
      care = mask[exp_index][255:0];
      if (cyc - t < latency_min) latency_min = cyc - t;
      if (cyc - t > latency_max) latency_max = cyc - t;
      if (cyc - t != LATENCY)
        complain($sformatf("result of line %0d at edge %0d, latency %0d", t, cyc, cyc - t));
      if (res_line !== expected[exp_index][257] || res_sector !== expected[exp_index][256])
        complain($sformatf("line %0d: marks line=%b sector=%b, expected %b %b", t,
                           res_line, res_sector, expected[exp_index][257], expected[exp_index][256]));
      if (((got ^ want) & care) !== 256'h0)
        complain($sformatf("line %0d: result %h, expected %h under mask %h", t, got, want, care));
      if (t < arm_line && (got & flag_bits) !== 256'h0)
        complain($sformatf("line %0d: flag before the armed line %0d", t, arm_line));
      exp_index++;
    end else begin
      if (res_valid !== 1'b0) complain($sformatf("res_valid unknown at edge %0d", cyc));
      if (res_line !== 1'b0 || res_sector !== 1'b0)
        complain($sformatf("res_line or res_sector high without res_valid at edge %0d", cyc));
      if (exp_index < n_exp && !exp_missed[exp_index]
          && cyc == int'(expected[exp_index][295:264]) + LATENCY) begin
        exp_missed[exp_index] = 1;
        complain($sformatf("no result for line %0d at edge %0d",
                           expected[exp_index][295:264], cyc));
      end
    end
  endtask

  always begin
    @(posedge pix_clk);
    if (playing) cyc++;
    if (checking) check_result();

    @(negedge pix_clk);
    if (play_request && !playing) begin
      playing = 1;
      cyc     = -1;
    end
    if (playing && cyc + 1 < n_stim) begin
      stim_rst_n  = ~stim[cyc + 1][259];
      pix_valid   = stim[cyc + 1][258];
      pix_line    = stim[cyc + 1][257];
      pix_sector  = stim[cyc + 1][256];
      pix_data[3] = stim[cyc + 1][255:192];
      pix_data[2] = stim[cyc + 1][191:128];
      pix_data[1] = stim[cyc + 1][127:64];
      pix_data[0] = stim[cyc + 1][63:0];
    end else begin
      stim_rst_n = 1'b1;
      pix_valid  = 1'b0;
      pix_line   = 1'b0;
      pix_sector = 1'b0;
    end
  end

  function automatic bit play_done();
    return playing && cyc >= n_stim - 1;
  endfunction

  task automatic wait_pix(input int edges);
    repeat (edges) @(posedge pix_clk);
  endtask

  task automatic wait_hclk(input int edges);
    repeat (edges) @(posedge hclk);
  endtask

  // BUS ACCESS
  bit bus_wanted;   // a timed access is due, so the summary reader stands back

  task automatic expect_okay(input string what, input logic resp);
    if (resp !== 1'b0) complain($sformatf("%s: response %b, OKAY expected", what, resp));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    logic resp;
    u_ahb.acquire();
    u_ahb.read(addr, value, resp);
    u_ahb.release_bus();
    expect_okay($sformatf("read 0x%03h", addr), resp);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] value);
    logic resp;
    u_ahb.acquire();
    u_ahb.write(addr, value, resp);
    u_ahb.release_bus();
    expect_okay($sformatf("write 0x%03h", addr), resp);
  endtask

  // FIFO REGISTERS AROUND A RESET
  // fifo_alive takes the reset at the first hclk edge after pix_rst_n falls,
  // so SUM_LEVEL, SUM_HEAD and SUM_POP get the two-cycle ERROR from the next
  // address phase to the one that ends on the third edge after pix_rst_n
  // rises. A read in whose data phase pix_rst_n falls, or whose address phase
  // ends on that first edge, gets OKAY with a word that is not compared.
  // hresetn clears fifo_alive, so they also get ERROR on the first edge after
  // hresetn rises. A reset edge that meets an hclk edge allows the outcome of
  // either side.
  localparam real EDGE_EPS = 0.01;

  typedef enum int {FIFO_WORD, FIFO_ANY_WORD, FIFO_EITHER, FIFO_ERROR} fifo_reply_t;

  realtime pix_fall[$];
  realtime pix_rise[$];
  realtime host_rise[$];
  realtime hclk_origin;

  initial begin
    @(posedge hclk);
    hclk_origin = $realtime;
  end

  always @(pix_rst_n) begin
    if (pix_rst_n === 1'b1) begin
      if (pix_fall.size() == pix_rise.size()) pix_fall.push_back(0.0);
      pix_rise.push_back($realtime);
    end else if (pix_fall.size() == pix_rise.size()) begin
      pix_fall.push_back($realtime);
    end
  end

  always @(posedge hresetn) host_rise.push_back($realtime);

  function automatic bit near(input realtime a, input realtime b);
    return a - b < EDGE_EPS && b - a < EDGE_EPS;
  endfunction

  function automatic int hclk_edge_index(input realtime t);
    return int'($floor((t - hclk_origin) / HCLK_PERIOD + 0.5));
  endfunction

  function automatic realtime hclk_edge(input int index);
    return hclk_origin + real'(index) * HCLK_PERIOD;
  endfunction

  // index of the first rising edge of hclk after t, one that meets t excluded
  function automatic int edge_after(input realtime t);
    int index;
    index = hclk_edge_index(t);
    if (hclk_edge(index) < t + EDGE_EPS) index++;
    return index;
  endfunction

  function automatic bit on_hclk_edge(input realtime t);
    return near(t, hclk_edge(hclk_edge_index(t)));
  endfunction

  function automatic fifo_reply_t fifo_reply(input realtime start, input realtime finish);
    fifo_reply_t kind;
    fifo_reply_t this_kind;
    realtime     first;
    realtime     last;
    kind = FIFO_WORD;
    for (int i = 0; i < pix_fall.size(); i++) begin
      first = hclk_edge(edge_after(pix_fall[i]));
      last  = i < pix_rise.size() ? hclk_edge(edge_after(pix_rise[i]) + 2) : 1.0e15;
      if (near(start, first) && on_hclk_edge(pix_fall[i])) this_kind = FIFO_EITHER;
      else if (near(start, last) && on_hclk_edge(pix_rise[i])) this_kind = FIFO_EITHER;
      else if (start > first + EDGE_EPS && start < last + EDGE_EPS) this_kind = FIFO_ERROR;
      else if (near(start, first)) this_kind = FIFO_ANY_WORD;
      else if (pix_fall[i] > start && pix_fall[i] < finish + EDGE_EPS) this_kind = FIFO_ANY_WORD;
      else this_kind = FIFO_WORD;
      if (this_kind > kind) kind = this_kind;
    end
    for (int i = 0; i < host_rise.size(); i++) begin
      if (!near(start, hclk_edge(edge_after(host_rise[i])))) continue;
      this_kind = on_hclk_edge(host_rise[i]) ? FIFO_EITHER : FIFO_ERROR;
      if (this_kind > kind) kind = this_kind;
    end
    return kind;
  endfunction

  // Checks one reply of a FIFO register and returns 1 if its word is defined.
  function automatic bit fifo_reply_ok(input string what, input int index);
    fifo_reply_t kind;
    logic        resp;
    bit          two_cycle;
    if (u_ahb.reply_lost[index]) return 0;
    kind = fifo_reply(u_ahb.reply_start[index], u_ahb.reply_end[index]);
    resp = u_ahb.reply_resp[index];
    two_cycle = resp === 1'b1 && u_ahb.reply_shape[index] && u_ahb.reply_waits[index] == 1;
    if (kind == FIFO_ERROR && !two_cycle)
      complain($sformatf("%s: response %b after %0d waits, two-cycle ERROR expected while the FIFO registers are refused",
                         what, resp, u_ahb.reply_waits[index]));
    else if (kind == FIFO_EITHER && resp !== 1'b0 && !two_cycle)
      complain($sformatf("%s: response %b after %0d waits at a reset edge, OKAY or two-cycle ERROR expected",
                         what, resp, u_ahb.reply_waits[index]));
    else if (kind < FIFO_EITHER && resp !== 1'b0)
      complain($sformatf("%s: response %b, OKAY expected", what, resp));
    return kind == FIFO_WORD && resp === 1'b0;
  endfunction

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] care);
    logic [31:0] value;
    reg_read(addr, value);
    if (((value ^ want) & care) !== 32'h0)
      complain($sformatf("register 0x%03h reads %h, expected %h under mask %h", addr, value, want, care));
  endtask

  function automatic logic [11:0] threshold_addr(input int lane, input int word);
    return THRESHOLD_BASE + 12'(lane * 'h40 + word * 4);
  endfunction

  function automatic logic [31:0] threshold_now(input int index);
    return stim_has_reset ? 32'hFFFF_FFFF : thresholds[index][31:0];
  endfunction

  task automatic write_thresholds();
    u_ahb.acquire();
    u_ahb.clear_replies();
    for (int i = 0; i < 64; i++) u_ahb.push_write(threshold_addr(i / 16, i % 16), thresholds[i][31:0]);
    u_ahb.run();
    for (int i = 0; i < 64; i++) expect_okay($sformatf("threshold write %0d", i), u_ahb.reply_resp[i]);
    u_ahb.release_bus();
  endtask

  task automatic check_thresholds(input bit reset_values, input bit after_play);
    logic [31:0] want;
    u_ahb.acquire();
    u_ahb.clear_replies();
    for (int i = 0; i < 64; i++) u_ahb.push_read(threshold_addr(i / 16, i % 16));
    u_ahb.run();
    for (int i = 0; i < 64; i++) begin
      want = reset_values ? 32'hFFFF_FFFF : after_play ? threshold_now(i) : thresholds[i][31:0];
      expect_okay($sformatf("threshold read %0d", i), u_ahb.reply_resp[i]);
      if (u_ahb.reply_rdata[i] !== want)
        complain($sformatf("THRESHOLD_%0d_%0d reads %h, expected %h", i / 16, i % 16,
                           u_ahb.reply_rdata[i], want));
    end
    u_ahb.release_bus();
  endtask

  // SUMMARIES
  int  sum_index;
  int  sum_taken;
  bit  reader_stop;
  bit  reader_done;

  function automatic bit summary_equal(input logic [31:0] head, input logic [31:0] pop, input int index);
    return ((head ^ summaries[index][63:32]) & HEAD_MASK) === 32'h0
        && ((pop ^ summaries[index][31:0]) & POP_MASK) === 32'h0;
  endfunction

  function automatic void take_summary(input logic [31:0] head, input logic [31:0] pop);
    int found;
    // A reset between SUM_LEVEL and the pair empties the FIFO.
    if (loose_summaries && head === 32'h0) return;
    sum_taken++;
    if (head[31] !== 1'b1) begin
      complain($sformatf("SUM_HEAD %h without its present bit while SUM_LEVEL showed a summary", head));
      return;
    end
    if (loose_summaries) begin
      found = -1;
      for (int i = sum_index; i < n_sum && found < 0; i++)
        if (summary_equal(head, pop, i)) found = i;
      if (found < 0) complain($sformatf("summary %h %h is not among those still expected", head, pop));
      else sum_index = found + 1;
      return;
    end
    if (sum_index >= n_sum) begin
      complain($sformatf("summary %h %h beyond the %0d expected", head, pop, n_sum));
      return;
    end
    if (!summary_equal(head, pop, sum_index))
      complain($sformatf("summary %0d is %h %h, expected %h", sum_index, head, pop,
                         summaries[sum_index][63:0]));
    sum_index++;
  endfunction

  // Polls SUM_LEVEL and then reads that many pairs back to back. Runs with
  // timed offset reads take four pairs at most, so that those wait little.
  task automatic poll_summaries();
    logic [31:0] level;
    logic        resp;
    int          pairs;
    bit          refused;
    bit          head_ok;
    bit          pop_ok;
    forever begin
      while (bus_wanted) @(posedge hclk);
      u_ahb.acquire();
      u_ahb.read(SUM_LEVEL, level, resp);
      refused = !fifo_reply_ok("SUM_LEVEL", 0);
      pairs = (!refused && !$isunknown(level)) ? int'(level[4:0]) : 0;
      if (pairs > 16) complain($sformatf("SUM_LEVEL reads %0d", pairs));
      if (read_offsets && pairs > 4) pairs = 4;
      if (pairs > 0) begin
        u_ahb.clear_replies();
        for (int i = 0; i < pairs; i++) begin
          u_ahb.push_read(SUM_HEAD);
          u_ahb.push_read(SUM_POP);
        end
        u_ahb.run();
        // A pair that a pixel reset meets is not compared, since the reset
        // has emptied the FIFO.
        for (int i = 0; i < pairs; i++) begin
          head_ok = fifo_reply_ok("SUM_HEAD", 2*i);
          pop_ok  = fifo_reply_ok("SUM_POP", 2*i+1);
          if (head_ok && pop_ok) take_summary(u_ahb.reply_rdata[2*i], u_ahb.reply_rdata[2*i+1]);
          else refused = 1;
        end
      end
      u_ahb.release_bus();
      if (refused) continue;
      if (pairs == 0) begin
        if (reader_stop) break;
        wait_hclk(4);
      end
    end
    reader_done = 1;
  endtask

  // Keeps a read in every bus cycle. The address of each transfer goes out
  // before the data of the one ahead of it is back, so SUM_HEAD and SUM_POP
  // pairs are issued only for summaries that SUM_LEVEL has already counted,
  // and the SUM_LEVEL reads in flight while pairs are planned are ignored.
  task automatic stream_summaries();
    int kind_q[$];        // 0 SUM_LEVEL, 1 SUM_HEAD, 2 SUM_POP
    int epoch_q[$];
    int plan[$];
    int epoch;
    int outstanding;      // pairs planned whose SUM_POP has not returned
    int kind;
    int tag;
    int level;
    logic [31:0] head;
    bit stopping;
    epoch = 0;
    outstanding = 0;
    stopping = 0;
    u_ahb.acquire();
    u_ahb.clear_replies();
    forever begin
      if (!u_ahb.ap_valid && u_ahb.request_q.size() == 0 && !stopping) begin
        if (plan.size() != 0) begin
          kind = plan.pop_front();
          u_ahb.push_read(kind == 1 ? SUM_HEAD : SUM_POP);
          kind_q.push_back(kind);
          epoch_q.push_back(epoch);
        end else begin
          u_ahb.push_read(SUM_LEVEL);
          kind_q.push_back(0);
          epoch_q.push_back(epoch);
        end
      end
      u_ahb.cycle();
      while (u_ahb.replies() != 0) begin
        kind = kind_q.pop_front();
        tag  = epoch_q.pop_front();
        // After a reply that a pixel reset meets, the pairs planned are
        // dropped and SUM_LEVEL is read again.
        if (!fifo_reply_ok("summary stream", 0)) begin
          if (kind != 0 && tag == epoch) begin
            plan.delete();
            outstanding = 0;
            epoch++;
          end
        end else if (kind == 0) begin
          level = int'(u_ahb.reply_rdata[0][4:0]);
          if (tag == epoch && outstanding == 0 && plan.size() == 0) begin
            if (level > 0) begin
              for (int i = 0; i < level; i++) begin
                plan.push_back(1);
                plan.push_back(2);
              end
              outstanding = level;
              epoch++;
            end else if (reader_stop) begin
              stopping = 1;
            end
          end
        end else if (tag == epoch) begin
          if (kind == 1) begin
            head = u_ahb.reply_rdata[0];
          end else begin
            take_summary(head, u_ahb.reply_rdata[0]);
            outstanding--;
          end
        end
        u_ahb.drop_reply();
      end
      if (stopping && !u_ahb.busy()) break;
    end
    u_ahb.run();
    u_ahb.release_bus();
    reader_done = 1;
  endtask

  // SUM_POP alone in every bus cycle, so that a pop falls in the cycle in which
  // each entry appears. Every summary here has a flag in each lane, so a pop
  // that returns 0 found the FIFO empty.
  task automatic pop_stream();
    int first;
    int empty_pops;
    int found;
    bit word_ok;
    logic [31:0] value;
    first = sum_index;
    empty_pops = 0;
    for (int i = first; i < n_sum; i++)
      if ((summaries[i][31:0] & POP_MASK) === 32'h0)
        complain($sformatf("summary %0d after the pause has a SUM_POP word of 0", i));
    u_ahb.acquire();
    u_ahb.clear_replies();
    forever begin
      if (!u_ahb.ap_valid && u_ahb.request_q.size() == 0 && !reader_stop) u_ahb.push_read(SUM_POP);
      u_ahb.cycle();
      while (u_ahb.replies() != 0) begin
        word_ok = fifo_reply_ok("SUM_POP stream", 0);
        if (word_ok) expect_zero_wait("SUM_POP stream", 0);
        value = u_ahb.reply_rdata[0];
        if (word_ok && value === 32'h0) begin
          empty_pops++;
        end else if (word_ok && sum_index >= n_sum) begin
          complain($sformatf("SUM_POP %h beyond the %0d expected", value, n_sum));
        end else if (word_ok) begin
          found = -1;
          for (int i = sum_index; i < n_sum && found < 0; i++)
            if (((value ^ summaries[i][31:0]) & POP_MASK) === 32'h0) found = i;
          if (found < 0) begin
            complain($sformatf("SUM_POP stream: %h is not among the summaries from %0d on", value, sum_index));
          end else begin
            if (found > sum_index)
              complain($sformatf("SUM_POP stream: summaries %0d to %0d lost, %0d pops as %h", sum_index,
                                 found - 1, found, value));
            sum_index = found + 1;
          end
        end
        u_ahb.drop_reply();
      end
      if (reader_stop && !u_ahb.busy()) break;
    end
    u_ahb.run();
    u_ahb.clear_replies();
    u_ahb.push_read(SUM_LEVEL);
    u_ahb.push_read(SUM_HEAD);
    u_ahb.push_read(SUM_POP);
    u_ahb.run();
    for (int i = 0; i < 3; i++)
      if (u_ahb.reply_rdata[i] !== 32'h0)
        complain($sformatf("read %0d after the SUM_POP stream gives %h, empty FIFO expected", i, u_ahb.reply_rdata[i]));
    u_ahb.release_bus();
    $display("SUM_POP stream: %0d summaries, %0d pops of an empty FIFO", sum_index - first, empty_pops);
    reader_done = 1;
  endtask

  task automatic read_at_full_rate();
    if (pause_line >= n_stim) begin
      stream_summaries();
      return;
    end
    fork
      stream_summaries();
      begin
        while (cyc < pause_line + LATENCY + SET_SETTLE) @(posedge hclk);
        reader_stop = 1;
      end
    join
    if (sum_index != 4 * sets_before_pause)
      complain($sformatf("%0d of %0d summaries read before the pause", sum_index, 4 * sets_before_pause));
    reader_stop = 0;
    reader_done = 0;
    pop_stream();
  endtask

  task automatic stop_reader();
    reader_stop = 1;
    wait (reader_done);
  endtask

  // OFFSETS
  // Each window is read at its start and, when it is long enough, again near
  // its end, which for a sector whose line 1 comes late falls after the new
  // estimate is ready and before it may take effect. The model writes a window
  // only where every saturation bit is known, so they are compared in full.
  task automatic read_offsets_at(input int j, input int t_read, input int t_to);
    logic [31:0] want;
    while (cyc < t_read - 12) @(posedge hclk);
    bus_wanted = 1;
    while (cyc < t_read) @(posedge hclk);
    u_ahb.acquire();
    if (cyc + 1 >= t_to) begin
      complain($sformatf("offset window %0d (lines %0d to %0d) missed at line %0d", j, t_read, t_to, cyc));
      u_ahb.release_bus();
      bus_wanted = 0;
      return;
    end
    u_ahb.clear_replies();
    for (int lane = 0; lane < 4; lane++) u_ahb.push_read(OFFSET_BASE + 12'(4 * lane));
    u_ahb.run();
    for (int lane = 0; lane < 4; lane++) begin
      want = offsets[j][32*lane +: 32];
      expect_okay($sformatf("OFFSET_%0d", lane), u_ahb.reply_resp[lane]);
      if (((u_ahb.reply_rdata[lane] ^ want) & OFFSET_MASK) !== 32'h0)
        complain($sformatf("offset window %0d, read at line %0d: OFFSET_%0d reads %h, expected %h",
                           j, t_read, lane, u_ahb.reply_rdata[lane], want));
    end
    u_ahb.release_bus();
    bus_wanted = 0;
  endtask

  task automatic read_offset_windows();
    int t_from;
    int t_to;
    for (int j = 0; j < n_off; j++) begin
      t_from = offsets[j][191:160];
      t_to   = offsets[j][159:128];
      if (t_to <= t_from) continue;
      read_offsets_at(j, t_from, t_to);
      if (t_to - t_from > LATE_READ_SPAN) read_offsets_at(j, t_to - 20, t_to);
    end
  endtask

  // ARMING
  // The armed line is found from the stimulus: line 1 of the sector that
  // starts with four complete sectors of one length behind it. Framing
  // faults, broken lines and pixel resets restart the count as in the
  // sequencer. STATUS may show armed from that mark on, so it is required
  // low only before the mark, while result flags are required low up to
  // line 1.
  task automatic find_arm_line();
    bit idle;
    int complete;
    int period;
    int length;
    int words;
    bit in_line;
    bit armed_sector;
    idle         = 1;
    complete     = 0;
    period       = -1;
    length       = 0;
    words        = 0;
    in_line      = 0;
    armed_sector = 0;
    arm_line     = 1 << 30;
    for (int t = 0; t < n_stim; t++) begin
      if (stim[t][259]) begin
        idle    = 1;
        in_line = 0;
        continue;
      end
      if (stim[t][258] && stim[t][257]) begin
        if (in_line && words != 8) idle = 1;
        in_line = 1;
        words   = 1;
        if (stim[t][256]) begin
          if (idle) begin
            idle     = 0;
            complete = 0;
            period   = -1;
          end else if (length < 2 || length > 64 || period >= 0 && length != period) begin
            complete = 0;
            period   = -1;
          end else begin
            period   = length;
            complete = complete < 7 ? complete + 1 : 7;
          end
          length = 1;
          armed_sector = !idle && complete == 4;
          if (armed_sector && arm_mark > t) arm_mark = t;
        end else begin
          length++;
          if (armed_sector && !idle) begin
            arm_line = t;
            return;
          end
        end
      end else if (stim[t][258]) begin
        words++;
        if (!in_line || words > 8) idle = 1;
      end else if (in_line) begin
        if (words != 8) idle = 1;
        in_line = 0;
      end
    end
  endtask

  function automatic bit reset_near(input int from, input int to);
    for (int t = from; t <= to; t++) if (t >= 0 && t < n_stim && stim[t][259]) return 1;
    return 0;
  endfunction

  task automatic watch_armed_bit();
    logic [31:0] value;
    logic        resp;
    int start;
    int next_mark;
    bit seen_armed;
    seen_armed = 0;
    next_mark = n_stim;
    for (int t = arm_line + 1; t < n_stim; t++)
      if (stim[t][259] || stim[t][258] && stim[t][256]) begin
        next_mark = t;
        break;
      end
    while (!play_done()) begin
      start = cyc;
      u_ahb.acquire();
      u_ahb.read(STATUS, value, resp);
      u_ahb.release_bus();
      // A pixel reset of the stimulus may refuse a read that meets it or
      // follows it before the release has crossed.
      if (resp !== 1'b0) begin
        if (!(resp === 1'b1 && reset_near(start - 8, cyc))) expect_okay("read 0x024", resp);
        wait_hclk(6);
        continue;
      end
      if (cyc < arm_mark && value[7] !== 1'b0)
        complain($sformatf("STATUS armed before line %0d (read over lines %0d to %0d)", arm_mark, start, cyc));
      if (start > arm_line + 2 && cyc < next_mark) begin
        if (value[7] !== 1'b1)
          complain($sformatf("STATUS not armed at line %0d, after line %0d", start, arm_line));
        seen_armed = 1;
      end
      wait_hclk(6);
    end
    if (arm_line < n_stim && next_mark - arm_line > 40 && !seen_armed)
      complain("no STATUS read fell inside the armed stretch");
  endtask

  // REGISTER CHECKS
  task automatic expect_error_reply(input string what, input int index);
    if (u_ahb.reply_resp[index] !== 1'b1 || u_ahb.reply_shape[index] !== 1'b1 || u_ahb.reply_waits[index] != 1)
      complain($sformatf("%s: resp %b after %0d waits (shape %0d), two-cycle ERROR expected", what,
                         u_ahb.reply_resp[index], u_ahb.reply_waits[index], u_ahb.reply_shape[index]));
  endtask

  task automatic expect_zero_wait(input string what, input int index);
    if (u_ahb.reply_resp[index] !== 1'b0 || u_ahb.reply_waits[index] != 0)
      complain($sformatf("%s: resp %b after %0d waits, zero-wait OKAY expected", what,
                         u_ahb.reply_resp[index], u_ahb.reply_waits[index]));
  endtask

  task automatic check_register_map();
    logic [11:0] unmapped [11];
    logic [11:0] size_targets [4];
    logic [31:0] status_before;
    logic [31:0] framing_before;
    logic [31:0] value;
    logic [11:0] rc_regs [5];
    logic [31:0] offsets_before [4];
    int n;

    unmapped     = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h03C, 12'h050, 12'h0FC,
                     12'h200, 12'h400, 12'h800, 12'hFFC};
    size_targets = '{ID_ADDR, SUM_LEVEL, threshold_addr(1, 3), CONTROL};
    rc_regs      = '{FRAMING_ERRORS, LINE_ERRORS, HISTORY_MISSES, SUM_DROPS, ALIGN_ERRORS};

    // identity and hclk-domain timing
    u_ahb.acquire();
    u_ahb.clear_replies();
    u_ahb.push_read(ID_ADDR);
    u_ahb.push_read(SUM_LEVEL);
    u_ahb.push_read(SUM_HEAD);
    u_ahb.push_read(SUM_POP);
    u_ahb.run();
    for (int i = 0; i < 4; i++) expect_zero_wait($sformatf("hclk-domain read %0d", i), i);
    if (u_ahb.reply_rdata[0] !== ID_VALUE) complain($sformatf("ID reads %h", u_ahb.reply_rdata[0]));
    for (int i = 1; i < 4; i++)
      if (u_ahb.reply_rdata[i] !== 32'h0) complain($sformatf("empty FIFO read %0d gives %h", i, u_ahb.reply_rdata[i]));
    u_ahb.release_bus();

    check_thresholds(0, 1);

    // read-only registers
    reg_read(STATUS, status_before);
    reg_write(ID_ADDR, 32'h1234_5678);
    reg_write(SUM_LEVEL, 32'h0000_001F);
    reg_write(SUM_HEAD, 32'hFFFF_FFFF);
    reg_write(SUM_POP, 32'hFFFF_FFFF);
    reg_write(STATUS, 32'h0000_0000);
    for (int lane = 0; lane < 4; lane++) reg_read(OFFSET_BASE + 12'(4 * lane), offsets_before[lane]);
    for (int lane = 0; lane < 4; lane++) reg_write(OFFSET_BASE + 12'(4 * lane), ~offsets_before[lane]);
    check_reg(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF);
    check_reg(SUM_LEVEL, 32'h0, 32'h1F);
    check_reg(SUM_HEAD, 32'h0, 32'hFFFF_FFFF);
    check_reg(STATUS, status_before, STATUS_MASK);
    for (int lane = 0; lane < 4; lane++) check_reg(OFFSET_BASE + 12'(4 * lane), offsets_before[lane], OFFSET_MASK);

    // history clear
    reg_read(FRAMING_ERRORS, framing_before);
    check_reg(CONTROL, 32'h0, 32'hFFFF_FFFF);
    reg_write(CONTROL, 32'h0000_0001);
    reg_read(STATUS, value);
    if (value[10:0] !== 11'h0)
      complain($sformatf("STATUS %h after a CONTROL clear, period, armed and sectors must be 0", value));
    check_reg(FRAMING_ERRORS, framing_before, COUNT_MASK);

    // counters clear on write
    foreach (rc_regs[i]) begin
      reg_write(rc_regs[i], 32'h0000_FFFF);
      check_reg(rc_regs[i], 32'h0, COUNT_MASK);
    end

    // unmapped addresses
    reg_read(STATUS, status_before);
    u_ahb.acquire();
    u_ahb.clear_replies();
    foreach (unmapped[i]) begin
      u_ahb.push_read(unmapped[i]);
      u_ahb.push_write(unmapped[i], 32'h0000_0001);
    end
    u_ahb.run();
    foreach (unmapped[i]) begin
      expect_error_reply($sformatf("read of 0x%03h", unmapped[i]), 2 * i);
      expect_error_reply($sformatf("write of 0x%03h", unmapped[i]), 2 * i + 1);
    end
    u_ahb.release_bus();

    // sizes other than a word
    for (int size = 0; size < 4; size++) begin
      if (size == 2) continue;
      u_ahb.acquire();
      u_ahb.clear_replies();
      foreach (size_targets[i]) begin
        u_ahb.push(1'b1, NONSEQ, 1'b0, 3'(size), size_targets[i], 32'h0);
        u_ahb.push(1'b1, NONSEQ, 1'b1, 3'(size), size_targets[i], 32'h0000_0001);
      end
      u_ahb.run();
      foreach (size_targets[i]) begin
        expect_error_reply($sformatf("hsize %0d read of 0x%03h", size, size_targets[i]), 2 * i);
        expect_error_reply($sformatf("hsize %0d write of 0x%03h", size, size_targets[i]), 2 * i + 1);
      end
      u_ahb.release_bus();
    end
    check_reg(STATUS, status_before, STATUS_MASK);
    check_reg(threshold_addr(1, 3), threshold_now(19), 32'hFFFF_FFFF);
    check_reg(threshold_addr(0, 0), threshold_now(0), 32'hFFFF_FFFF);

    // IDLE, BUSY and unselected transfers
    u_ahb.acquire();
    u_ahb.clear_replies();
    u_ahb.push(1'b1, IDLE,   1'b1, 3'd2, threshold_addr(2, 0), 32'h0101_0101);
    u_ahb.push(1'b1, NONSEQ, 1'b0, 3'd2, ID_ADDR, 32'h0);
    u_ahb.push(1'b1, BUSY,   1'b0, 3'd2, SUM_LEVEL, 32'h0);
    u_ahb.push(1'b1, SEQ,    1'b0, 3'd2, SUM_LEVEL, 32'h0);
    u_ahb.push(1'b1, IDLE,   1'b0, 3'd2, 12'h008, 32'h0);
    u_ahb.push(1'b0, NONSEQ, 1'b1, 3'd2, threshold_addr(2, 0), 32'h0202_0202);
    u_ahb.push(1'b0, NONSEQ, 1'b1, 3'd2, CONTROL, 32'h0000_0001);
    u_ahb.push(1'b0, NONSEQ, 1'b0, 3'd2, 12'h008, 32'h0);
    u_ahb.push(1'b0, NONSEQ, 1'b0, 3'd1, ID_ADDR, 32'h0);
    u_ahb.run();
    expect_zero_wait("IDLE write", 0);
    expect_zero_wait("NONSEQ read of ID", 1);
    expect_zero_wait("BUSY", 2);
    expect_zero_wait("SEQ read of SUM_LEVEL", 3);
    expect_zero_wait("IDLE to an unmapped address", 4);
    for (int i = 5; i < 9; i++) expect_zero_wait($sformatf("unselected transfer %0d", i - 5), i);
    if (u_ahb.reply_rdata[1] !== ID_VALUE) complain("ID read inside a burst");
    u_ahb.release_bus();
    check_reg(threshold_addr(2, 0), threshold_now(32), 32'hFFFF_FFFF);

    // back-to-back mix of both domains
    reg_write(FRAMING_ERRORS, 32'h0);
    u_ahb.acquire();
    u_ahb.clear_replies();
    u_ahb.push_write(threshold_addr(0, 0), 32'h1122_3344);
    u_ahb.push_read(threshold_addr(0, 0));
    u_ahb.push_read(ID_ADDR);
    u_ahb.push_write(threshold_addr(3, 15), 32'h5566_7788);
    u_ahb.push_read(threshold_addr(3, 15));
    u_ahb.push_read(SUM_LEVEL);
    u_ahb.push_read(12'h03C);
    u_ahb.push_read(threshold_addr(0, 0));
    u_ahb.push_write(threshold_addr(0, 0), 32'h99AA_BBCC);
    u_ahb.push_read(ID_ADDR);
    u_ahb.push_read(threshold_addr(0, 0));
    u_ahb.push_read(FRAMING_ERRORS);
    u_ahb.run();
    n = u_ahb.replies();
    for (int i = 0; i < n; i++) if (i != 6) expect_okay($sformatf("back-to-back transfer %0d", i), u_ahb.reply_resp[i]);
    expect_error_reply("unmapped read between others", 6);
    if (u_ahb.reply_rdata[1]  !== 32'h1122_3344) complain($sformatf("read after write gives %h", u_ahb.reply_rdata[1]));
    if (u_ahb.reply_rdata[2]  !== ID_VALUE)      complain("ID inside a back-to-back run");
    if (u_ahb.reply_rdata[4]  !== 32'h5566_7788) complain($sformatf("THRESHOLD_3_15 gives %h", u_ahb.reply_rdata[4]));
    if (u_ahb.reply_rdata[5][4:0] !== 5'd0)      complain("SUM_LEVEL inside a back-to-back run");
    if (u_ahb.reply_rdata[7]  !== 32'h1122_3344) complain($sformatf("THRESHOLD_0_0 after an ERROR gives %h", u_ahb.reply_rdata[7]));
    if (u_ahb.reply_rdata[9]  !== ID_VALUE)      complain("ID after a pixel-domain write");
    if (u_ahb.reply_rdata[10] !== 32'h99AA_BBCC) complain($sformatf("second write read back as %h", u_ahb.reply_rdata[10]));
    if ((u_ahb.reply_rdata[11] & COUNT_MASK) !== 32'h0) complain("FRAMING_ERRORS after clearing");
    u_ahb.release_bus();
  endtask

  // RESET CHECKS
  int hresetn_line;

  function automatic int quiet_line();
    int best;
    bit quiet;
    best = n_stim / 2;
    for (int t = n_stim / 3; t < n_stim - 200; t++) begin
      quiet = 1;
      for (int u = t - 20; u < t + 200 && quiet; u++) if (u >= 0 && stim[u][259]) quiet = 0;
      if (quiet) return t;
    end
    return best;
  endfunction

  // hresetn alone while pixels flow: the FIFO is emptied on both sides.
  // SUM_LEVEL is refused in the first cycle after the release and reads 0 in
  // the second, before any summary written after the release can cross.
  task automatic bus_reset_in_traffic();
    while (cyc < hresetn_line) @(posedge hclk);
    bus_wanted = 1;
    u_ahb.acquire();
    u_ahb.bus_reset(5, 1);
    u_ahb.clear_replies();
    u_ahb.push_read(SUM_LEVEL);
    u_ahb.push_read(ID_ADDR);
    u_ahb.run();
    expect_error_reply("SUM_LEVEL in the first cycle after hresetn", 0);
    expect_zero_wait("ID after hresetn", 1);
    if (u_ahb.reply_rdata[1] !== ID_VALUE) complain("ID after hresetn");

    u_ahb.bus_reset(5, 1);
    u_ahb.clear_replies();
    u_ahb.push(1'b0, IDLE, 1'b0, 3'd2, ID_ADDR, 32'h0);
    u_ahb.push_read(SUM_LEVEL);
    u_ahb.run();
    expect_zero_wait("SUM_LEVEL in the second cycle after hresetn", 1);
    if (u_ahb.reply_rdata[1][4:0] !== 5'd0)
      complain($sformatf("SUM_LEVEL %0d in the second cycle after hresetn", u_ahb.reply_rdata[1][4:0]));
    u_ahb.release_bus();
    bus_wanted = 0;
  endtask

  // hresetn in each clock of a summary push
  // The bench takes the six marks ahead of the first abandoning pair and every
  // pair of marks 2 or 4 clocks apart, which abandons its first set at lane 0
  // or lane 2. hresetn is held past the last offer, so that the write side
  // releases after both sets and nothing of them is left in the FIFO.
  bit pushes_done;

  task automatic one_push_cut(input int mark, input int abandon_lane, input int clock);
    int          east;
    int          offers[$];
    int          expected_drops;
    int          cut_edge;
    realtime     cut_time;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    string       what;
    // The mark leaves the east ports on the edge before the one that samples it.
    east = mark + LATENCY - 1;
    for (int lane = 0; lane < 4; lane++) offers.push_back(east + 3 + lane);
    expected_drops = 0;
    if (abandon_lane >= 0) begin
      offers.delete();
      for (int lane = 0; lane <= abandon_lane; lane++) offers.push_back(east + 3 + lane);
      for (int lane = 0; lane < 4; lane++) offers.push_back(east + 1 + abandon_lane + 3 + lane);
      expected_drops = 3 - abandon_lane;
    end
    cut_edge = east + 2 + clock;
    foreach (offers[i]) if (offers[i] >= cut_edge) expected_drops++;
    what = abandon_lane < 0 ? $sformatf("push at line %0d, hresetn in the clock to edge m+%0d", mark, 2 + clock)
                            : $sformatf("push at line %0d abandoned at lane %0d, hresetn in the clock to edge m+%0d",
                                        mark, abandon_lane, 2 + clock);

    while (cyc < east - 40) @(posedge hclk);
    bus_wanted = 1;
    u_ahb.acquire();
    u_ahb.clear_replies();
    u_ahb.push_read(SUM_LEVEL);
    u_ahb.push_read(SUM_DROPS);
    u_ahb.run();
    expect_okay({what, ": SUM_LEVEL ahead of the push"}, u_ahb.reply_resp[0]);
    expect_okay({what, ": SUM_DROPS ahead of the push"}, u_ahb.reply_resp[1]);
    if (u_ahb.reply_rdata[0][4:0] !== 5'd0)
      complain($sformatf("%s: SUM_LEVEL %0d ahead of the push", what, u_ahb.reply_rdata[0][4:0]));
    drops_before = u_ahb.reply_rdata[1];
    if (cyc >= cut_edge - 2) complain($sformatf("%s: the bus was not free in time", what));

    do @(negedge pix_clk); while (cyc < cut_edge - 1);
    cut_time = $realtime;
    u_ahb.assert_reset();
    do @(negedge pix_clk); while (cyc < offers[$] || $realtime < cut_time + 40.0);
    u_ahb.release_pending = 1;
    u_ahb.clear_replies();
    u_ahb.push_read(ID_ADDR);
    u_ahb.run();
    expect_zero_wait({what, ": ID after the release"}, 0);
    wait_pix(8);

    u_ahb.clear_replies();
    u_ahb.push_read(SUM_LEVEL);
    u_ahb.push_read(SUM_HEAD);
    u_ahb.push_read(SUM_POP);
    u_ahb.push_read(SUM_DROPS);
    u_ahb.run();
    for (int i = 0; i < 3; i++) begin
      expect_okay(what, u_ahb.reply_resp[i]);
      if (u_ahb.reply_rdata[i] !== 32'h0)
        complain($sformatf("%s: FIFO read %0d gives %h, empty FIFO expected", what, i, u_ahb.reply_rdata[i]));
    end
    expect_okay({what, ": SUM_DROPS"}, u_ahb.reply_resp[3]);
    drops_after = u_ahb.reply_rdata[3];
    if (((drops_after - drops_before) & COUNT_MASK) !== 32'(expected_drops))
      complain($sformatf("%s: SUM_DROPS rises by %0d, expected %0d", what, (drops_after - drops_before) & COUNT_MASK,
                         expected_drops));
    u_ahb.release_bus();
    bus_wanted = 0;
  endtask

  task automatic hresetn_in_pushes();
    int marks[$];
    int first_pair;
    int plain;
    int clock;
    int gap;
    int sweeps [2];
    sweeps = '{0, 0};
    for (int t = 0; t < n_stim; t++) if (stim[t][258] && stim[t][257] && stim[t][256]) marks.push_back(t);
    first_pair = -1;
    for (int i = 0; i + 1 < marks.size() && first_pair < 0; i++)
      if (marks[i + 1] - marks[i] == 1 || marks[i + 1] - marks[i] == 3) first_pair = i;
    if (first_pair < 7) begin
      complain("resets: no abandoning mark with six plain pushes ahead of it");
      pushes_done = 1;
      return;
    end
    plain = 0;
    for (int i = first_pair - 7; i < first_pair - 1; i++) begin
      one_push_cut(marks[i], -1, plain);
      plain++;
    end
    clock = 0;
    for (int i = first_pair; i + 1 < marks.size(); i++) begin
      gap = marks[i + 1] - marks[i];
      if (gap != 1 && gap != 3) continue;
      one_push_cut(marks[i], gap - 1, clock);
      clock++;
      if (clock > gap + 5) begin
        clock = 0;
        sweeps[gap == 1 ? 0 : 1]++;
      end
    end
    if (sweeps[0] != 1 || sweeps[1] != 1 || clock != 0)
      complain($sformatf("resets: %0d and %0d whole sweeps of abandoned pushes at lanes 0 and 2, one each expected",
                         sweeps[0], sweeps[1]));
    pushes_done = 1;
  endtask

  task automatic pulse_pix_reset(input real ns);
    bench_rst_n = 1'b0;
    #(ns);
    bench_rst_n = 1'b1;
  endtask

  task automatic check_pixel_reset_values();
    check_reg(STATUS, 32'h0, 32'h0000_07FF);
    check_reg(FRAMING_ERRORS, 32'h0, COUNT_MASK);
    check_reg(LINE_ERRORS, 32'h0, COUNT_MASK);
    check_reg(HISTORY_MISSES, 32'h0, COUNT_MASK);
    check_reg(SUM_DROPS, 32'h0, COUNT_MASK);
    check_reg(SUM_LEVEL, 32'h0, 32'h1F);
    for (int lane = 0; lane < 4; lane++) check_reg(OFFSET_BASE + 12'(4 * lane), 32'h0, 32'h077F_7F7F);
    check_thresholds(1, 1);
  endtask

  // PIXEL RESET IN THE LAST WAIT STATE
  // The sweep above meets cycle W only where the read's phase against the
  // pixel clock gives it W wait states, which at 7.69 ns it may never do. Each
  // read here is therefore started at the pixel phase of an undisturbed read
  // just before it, and the reset is placed in that read's cycle W.
  localparam int  LAST_WAIT_PHASES = 5;
  localparam real PHASE_TOLERANCE  = 0.1;

  function automatic real pixel_phase(input realtime t);
    real phase;
    phase = (pix_period / 2.0) - (t - pix_period * $floor(t / pix_period));
    if (phase < 0.0) phase += pix_period;
    return phase;
  endfunction

  // returns with an address phase due to end on the next rising edge of hclk
  task automatic wait_read_phase(input real target);
    real gap;
    for (int i = 0; i < 400; i++) begin
      @(posedge hclk);
      gap = pixel_phase($realtime + HCLK_PERIOD) - target;
      if (gap > pix_period / 2.0) gap -= pix_period;
      if (gap < -pix_period / 2.0) gap += pix_period;
      if (gap < PHASE_TOLERANCE && gap > -PHASE_TOLERANCE) return;
    end
    complain($sformatf("no read start found at pixel phase %0.2f ns", target));
  endtask

  task automatic reset_in_last_wait();
    real         offsets [3] = '{1.0, 5.0, 9.0};
    logic [11:0] target;
    logic [31:0] pattern;
    real         phase;
    int          waits;
    int          hits;
    int          runs;
    bit          pulsed;

    target = threshold_addr(1, 12);
    hits = 0;
    runs = 0;
    for (int p = 0; p < LAST_WAIT_PHASES; p++) begin
      phase = (real'(p) + 0.5) * pix_period / LAST_WAIT_PHASES;
      foreach (offsets[o]) begin
        pattern = 32'hC300_0001 | 32'(runs * 32'h0011_0100);
        reg_write(target, pattern);

        // undisturbed read at this phase
        u_ahb.acquire();
        wait_read_phase(phase);
        u_ahb.clear_replies();
        u_ahb.push_read(target);
        u_ahb.run();
        expect_okay("read ahead of a reset in its last wait state", u_ahb.reply_resp[0]);
        if (u_ahb.reply_rdata[0] !== pattern)
          complain($sformatf("read ahead of a reset in its last wait state gives %h, expected %h",
                             u_ahb.reply_rdata[0], pattern));
        waits = u_ahb.reply_waits[0];

        // same phase, pix_rst_n asserted in cycle W
        wait_read_phase(phase);
        u_ahb.clear_replies();
        pulsed = 0;
        fork
          begin
            u_ahb.push_read(target);
            u_ahb.run();
          end
          begin
            @(u_ahb.accepted);
            #((waits - 1) * HCLK_PERIOD + offsets[o]);
            if (u_ahb.replies() == 0) begin
              pulsed = 1;
              pulse_pix_reset(40.0);
            end
          end
        join
        if (!pulsed) complain($sformatf("phase %0.2f ns: read ended before cycle %0d", phase, waits));
        if (u_ahb.reply_resp[0] === 1'b0 && u_ahb.reply_waits[0] == waits) begin
          if (u_ahb.reply_rdata[0] !== pattern)
            complain($sformatf("phase %0.2f ns: reset %0.1f ns into cycle W=%0d, OKAY with %h, expected %h",
                               phase, offsets[o], waits, u_ahb.reply_rdata[0], pattern));
          hits++;
        end else begin
          $display("phase %0.2f ns, reset %0.1f ns into cycle %0d: resp %b after %0d wait states",
                   phase, offsets[o], waits, u_ahb.reply_resp[0], u_ahb.reply_waits[0]);
          complain("reset in the last wait state: reply not OKAY in cycle W+1");
        end
        runs++;
        u_ahb.release_bus();
        wait_hclk(12);
        check_reg(target, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
      end
    end
    $display("pixel reset in cycle W: %0d of %0d reads OKAY with their word", hits, runs);
  endtask

  // FIRST ACCESSES AFTER A RELEASE
  // Each access follows a fresh release and is the only one on the bus, with
  // its address phase ending on Ek, the k-th edge of hclk after hresetn rises.
  // Its reply is worked out from the times at which the bench released the
  // resets: E1, and P, the first edge after pix_rst_n rises. The hclk
  // synchronizers of pix_rst_n release on P+1, and the port's sampling flops
  // show the release from P+3.
  localparam int  RELEASE_HOLD      = 7;     // hclk cycles of hresetn, so that pix_rst_n can rise 3 cycles earlier
  localparam int  RELEASE_PHASES    = 3;
  localparam real RELEASE_TOLERANCE = 0.3;
  localparam int  REFUSED_AFTER_P   = 2;     // last address phase refused, in edges after P
  localparam logic [11:0] FIRST_THRESHOLD   = THRESHOLD_BASE + 12'h014;
  localparam logic [11:0] FIRST_TARGETS [5] = '{ID_ADDR, FIRST_THRESHOLD, SUM_LEVEL, SUM_HEAD, SUM_POP};

  typedef enum int {FIRST_OKAY, FIRST_ERROR, FIRST_LATE_ERROR} first_reply_t;

  int first_accesses;
  int first_waits [2];      // fewest and most wait states of an answered pixel-domain read
  int last_refused [2];     // last edge Ek with ERROR, FIFO registers and pixel-domain register

  function automatic bit fifo_register(input logic [11:0] addr);
    return addr == SUM_LEVEL || addr == SUM_HEAD || addr == SUM_POP;
  endfunction

  function automatic string register_name(input logic [11:0] addr);
    case (addr)
      ID_ADDR:   return "ID";
      SUM_LEVEL: return "SUM_LEVEL";
      SUM_HEAD:  return "SUM_HEAD";
      SUM_POP:   return "SUM_POP";
      default:   return $sformatf("THRESHOLD_%0d_%0d", (addr - THRESHOLD_BASE) / 'h40, ((addr - THRESHOLD_BASE) % 'h40) / 4);
    endcase
  endfunction

  // hresetn sets pix_alive and clears fifo_alive, so at E1 a pixel-domain
  // access is taken and refused a cycle later unless pix_ready had already
  // risen, and a FIFO register is refused outright.
  function automatic first_reply_t first_reply(input logic [11:0] addr, input int edge_index, input int e1, input int p);
    if (addr == ID_ADDR) return FIRST_OKAY;
    if (fifo_register(addr)) return (edge_index == e1 || edge_index <= p + REFUSED_AFTER_P) ? FIRST_ERROR : FIRST_OKAY;
    if (edge_index == e1) return p + 1 >= e1 ? FIRST_LATE_ERROR : FIRST_OKAY;
    return edge_index <= p + REFUSED_AFTER_P ? FIRST_ERROR : FIRST_OKAY;
  endfunction

  // Plurals are appended rather than chosen by a conditional, whose string
  // literals Verilator pads to one width and prints with the padding as spaces.
  function automatic string release_text(input bit with_pixel, input int pixel_delay);
    string cycles;
    if (!with_pixel) return "hresetn alone";
    cycles = $sformatf("%0d cycle", pixel_delay < 0 ? -pixel_delay : pixel_delay);
    if (pixel_delay != 1 && pixel_delay != -1) cycles = {cycles, "s"};
    if (pixel_delay < 0) return {"pix_rst_n released ", cycles, " before hresetn"};
    return {"pix_rst_n released ", cycles, " after hresetn"};
  endfunction

  function automatic string refused_text(input int last);
    return last == 0 ? "answered from E1" : $sformatf("refused to E%0d", last);
  endfunction

  function automatic string reply_text(input int index);
    string waits;
    waits = $sformatf("%0d wait state", u_ahb.reply_waits[index]);
    if (u_ahb.reply_waits[index] != 1) waits = {waits, "s"};
    if (u_ahb.reply_resp[index] === 1'b0) return {"OKAY after ", waits};
    if (u_ahb.reply_resp[index] === 1'b1 && u_ahb.reply_shape[index]) return {"ERROR after ", waits};
    if (u_ahb.reply_resp[index] === 1'b1) return {"ERROR after ", waits, " with hreadyout high in its first cycle"};
    return "no response";
  endfunction

  // Asserts hresetn, and pix_rst_n with it when with_pixel is set, on a falling
  // edge of hclk chosen so that hresetn rises RELEASE_HOLD cycles later at the
  // given time before a rising edge of the pixel clock. pix_rst_n rises
  // pixel_delay cycles after hresetn, or before it if that is negative.
  task automatic access_after_release(input logic [11:0] addr, input logic [31:0] want, input bit with_pixel,
                                      input int pixel_delay, input real phase, input int k);
    real          gap;
    bit           found;
    realtime      pixel_release;
    int           e1;
    int           p;
    int           start;
    int           last;
    int           low;
    first_reply_t kind;
    string        what;

    found = 0;
    for (int i = 0; i < 400 && !found; i++) begin
      @(negedge hclk);
      gap = pixel_phase($realtime + RELEASE_HOLD * HCLK_PERIOD) - phase;
      if (gap > pix_period / 2.0) gap -= pix_period;
      if (gap < -pix_period / 2.0) gap += pix_period;
      found = gap < RELEASE_TOLERANCE && gap > -RELEASE_TOLERANCE;
    end
    if (!found) complain($sformatf("no release found at pixel phase %0.2f ns", phase));

    u_ahb.assert_reset();
    if (with_pixel) bench_rst_n = 1'b0;
    u_ahb.clear_replies();
    for (int i = 1; i < k; i++) u_ahb.push(1'b0, IDLE, 1'b0, 3'd2, ID_ADDR, 32'h0);
    u_ahb.push_read(addr);
    fork
      begin
        repeat (RELEASE_HOLD - 1) @(negedge hclk);
        u_ahb.release_pending = 1;
        u_ahb.run();
      end
      if (with_pixel) begin
        repeat (RELEASE_HOLD + pixel_delay) @(negedge hclk);
        bench_rst_n = 1'b1;
        pixel_release = $realtime;
      end
    join

    e1    = edge_after(host_rise[$]);
    p     = edge_after(with_pixel ? pixel_release : pix_rise[$]);
    start = hclk_edge_index(u_ahb.reply_start[k - 1]);
    kind  = first_reply(addr, start, e1, p);
    what  = $sformatf("%s at E%0d, %s, pixel phase %0.2f ns", register_name(addr), start - e1 + 1,
                      release_text(with_pixel, pixel_delay), phase);
    if (start - e1 + 1 != k) complain($sformatf("%s: address phase meant for E%0d", what, k));
    if (with_pixel && p != e1 + pixel_delay)
      complain($sformatf("%s: pix_rst_n rose before edge %0d, E%0d expected", what, p - e1 + 1, pixel_delay + 1));
    first_accesses++;

    case (kind)
      FIRST_ERROR: begin
        if (u_ahb.reply_resp[k - 1] !== 1'b1 || !u_ahb.reply_shape[k - 1] || u_ahb.reply_waits[k - 1] != 1)
          complain($sformatf("%s: %s, two-cycle ERROR expected", what, reply_text(k - 1)));
      end
      FIRST_LATE_ERROR: begin
        last = hclk_edge_index(u_ahb.reply_end[k - 1]);
        if (u_ahb.reply_resp[k - 1] !== 1'b1 || !u_ahb.reply_shape[k - 1] || u_ahb.reply_waits[k - 1] != 2 || last != e1 + 3)
          complain($sformatf("%s: %s ending at E%0d, one wait state and the two-cycle ERROR ending at E4 expected",
                             what, reply_text(k - 1), last - e1 + 1));
      end
      default: begin
        low = fifo_register(addr) || addr == ID_ADDR ? 0 : pix_period > 8.0 ? 9 : 8;
        if (u_ahb.reply_resp[k - 1] !== 1'b0 || u_ahb.reply_waits[k - 1] < low
            || u_ahb.reply_waits[k - 1] > (low == 0 ? 0 : low + 1)) begin
          if (low == 0) complain($sformatf("%s: %s, OKAY after 0 wait states expected", what, reply_text(k - 1)));
          else complain($sformatf("%s: %s, OKAY after %0d or %0d wait states expected", what, reply_text(k - 1),
                                  low, low + 1));
        end else if (u_ahb.reply_rdata[k - 1] !== want)
          complain($sformatf("%s: reads %h, expected %h", what, u_ahb.reply_rdata[k - 1], want));
        if (low != 0 && u_ahb.reply_resp[k - 1] === 1'b0) begin
          if (u_ahb.reply_waits[k - 1] < first_waits[0]) first_waits[0] = u_ahb.reply_waits[k - 1];
          if (u_ahb.reply_waits[k - 1] > first_waits[1]) first_waits[1] = u_ahb.reply_waits[k - 1];
        end
      end
    endcase
    if (fifo_register(addr) && (fifo_reply(u_ahb.reply_start[k - 1], u_ahb.reply_end[k - 1]) == FIFO_ERROR) != (kind == FIRST_ERROR))
      complain($sformatf("%s: the readers' model of the FIFO registers disagrees", what));
    if (u_ahb.reply_resp[k - 1] === 1'b1 && addr != ID_ADDR) last_refused[fifo_register(addr) ? 0 : 1] = k;
  endtask

  // Every target at every edge up to one past its first answered access, at
  // each release order and pixel phase.
  task automatic first_accesses_after(input bit with_pixel, input int delay_from, input int delay_to,
                                      input logic [31:0] threshold);
    real phase;
    int  edges;
    for (int delay = delay_from; delay <= delay_to; delay++) begin
      edges = with_pixel && delay > -2 ? delay + 5 : 3;
      for (int n = 0; n < RELEASE_PHASES; n++) begin
        phase = (real'(n) + 0.5) * pix_period / RELEASE_PHASES;
        last_refused = '{0, 0};
        for (int k = 1; k <= edges; k++)
          foreach (FIRST_TARGETS[t])
            access_after_release(FIRST_TARGETS[t], FIRST_TARGETS[t] == ID_ADDR ? ID_VALUE
                                 : fifo_register(FIRST_TARGETS[t]) ? 32'h0 : threshold,
                                 with_pixel, delay, phase, k);
        $display("%s, pixel phase %0.2f ns, E1 to E%0d: FIFO registers %s, %s %s", release_text(with_pixel, delay),
                 phase, edges, refused_text(last_refused[0]), register_name(FIRST_THRESHOLD),
                 refused_text(last_refused[1]));
      end
    end
  endtask

  task automatic check_resets();
    logic [31:0] pattern;
    logic [11:0] target;
    bit          pulsed;
    int          k;
    int          error_last;
    int          okay_first;
    int          longest;
    int          rise_edge;

    // first cycle after hresetn: ID, then a pixel-domain read
    u_ahb.acquire();
    u_ahb.bus_reset(4, 1);
    u_ahb.clear_replies();
    u_ahb.push_read(ID_ADDR);
    u_ahb.push_read(threshold_addr(1, 1));
    u_ahb.run();
    expect_zero_wait("ID in the first cycle after hresetn", 0);
    expect_okay("pixel-domain read behind it", u_ahb.reply_resp[1]);
    if (u_ahb.reply_rdata[0] !== ID_VALUE) complain("ID in the first cycle after hresetn");
    if (u_ahb.reply_rdata[1] !== threshold_now(17)) complain("THRESHOLD_1_1 after hresetn");
    u_ahb.bus_reset(4, 1);
    u_ahb.clear_replies();
    u_ahb.push_read(threshold_addr(2, 9));
    u_ahb.run();
    expect_okay("pixel-domain read in the first cycle after hresetn", u_ahb.reply_resp[0]);
    if (u_ahb.reply_rdata[0] !== threshold_now(41)) complain("THRESHOLD_2_9 in the first cycle after hresetn");
    u_ahb.release_bus();

    // hresetn alone
    reg_write(FIRST_THRESHOLD, 32'h6E5A_0105);
    first_accesses = 0;
    first_waits    = '{1 << 30, -1};
    u_ahb.acquire();
    first_accesses_after(0, 0, 0, 32'h6E5A_0105);

    // both resets, pix_rst_n released up to 2 cycles ahead of hresetn and up to 3 behind it
    first_accesses_after(1, -2, 3, 32'hFFFF_FFFF);
    u_ahb.release_bus();
    $display("first accesses after a release: %0d, answered pixel-domain reads took %0d to %0d wait states",
             first_accesses, first_waits[0], first_waits[1]);
    check_pixel_reset_values();

    // pixel-domain access while pix_rst_n is low
    bench_rst_n = 1'b0;
    wait_hclk(5);
    u_ahb.acquire();
    u_ahb.clear_replies();
    u_ahb.push_read(STATUS);
    u_ahb.push_write(threshold_addr(3, 2), 32'h0F0F_0F0F);
    u_ahb.push_read(ID_ADDR);
    u_ahb.run();
    if (u_ahb.reply_resp[0] !== 1'b1 || !u_ahb.reply_shape[0]) complain("STATUS read in pixel reset not refused");
    if (u_ahb.reply_resp[1] !== 1'b1 || !u_ahb.reply_shape[1]) complain("threshold write in pixel reset not refused");
    expect_zero_wait("ID read in pixel reset", 2);
    u_ahb.release_bus();
    @(negedge pix_clk);
    bench_rst_n = 1'b1;
    wait_hclk(10);
    check_reg(threshold_addr(3, 2), 32'hFFFF_FFFF, 32'hFFFF_FFFF);

    // SUM_LEVEL on the last edge of the read side's reset and on the first after it
    for (int late = 0; late < 2; late++) begin
      u_ahb.acquire();
      @(negedge pix_clk);
      bench_rst_n = 1'b0;
      #(40.0);
      do @(negedge pix_clk);
      while ($realtime - hclk_edge(hclk_edge_index($realtime)) < 1.0
             && hclk_edge(hclk_edge_index($realtime)) - $realtime < 1.0);
      bench_rst_n = 1'b1;
      rise_edge = edge_after($realtime);
      while ($realtime < hclk_edge(rise_edge + 1 + late) - 1.0) @(posedge hclk);
      u_ahb.clear_replies();
      u_ahb.push_read(SUM_LEVEL);
      u_ahb.run();
      if (!near(u_ahb.reply_start[0], hclk_edge(rise_edge + 2 + late)))
        complain($sformatf("SUM_LEVEL address phase ends at %0t, not on edge %0d after the release",
                           u_ahb.reply_start[0], 3 + late));
      if (late == 0) begin
        expect_error_reply("SUM_LEVEL on the third edge after pix_rst_n rises", 0);
      end else begin
        expect_zero_wait("SUM_LEVEL on the fourth edge after pix_rst_n rises", 0);
        if (u_ahb.reply_rdata[0][4:0] !== 5'd0)
          complain($sformatf("SUM_LEVEL %0d on the fourth edge after pix_rst_n rises", u_ahb.reply_rdata[0][4:0]));
      end
      u_ahb.release_bus();
      wait_hclk(6);
    end

    // a pixel reset in each cycle of one read handshake
    // Cycle 0 is the address phase and cycle c the c-th cycle of the data
    // phase. A reset before the last wait state must give the two-cycle ERROR
    // in cycles c+2 and c+3, and a later one OKAY with the word.
    target = threshold_addr(2, 7);
    k = 0;
    error_last = -1;
    okay_first = 1 << 30;
    longest = 0;
    forever begin
      pattern = 32'h5A00_0000 | 32'(k * 32'h0001_0203);
      reg_write(target, pattern);
      check_reg(target, pattern, 32'hFFFF_FFFF);
      pulsed = 0;
      u_ahb.acquire();
      u_ahb.clear_replies();
      fork
        begin
          u_ahb.push_read(target);
          u_ahb.run();
        end
        begin
          if (k == 0) begin
            @(negedge hclk);
            #1.0;
          end else begin
            @(u_ahb.accepted);
            #((k - 1) * HCLK_PERIOD + 1.0);
          end
          if (u_ahb.replies() == 0) begin
            pulsed = 1;
            pulse_pix_reset(40.0);
          end
        end
      join
      if (u_ahb.reply_resp[0] === 1'b1) begin
        if (!u_ahb.reply_shape[0]) complain($sformatf("pulse in cycle %0d: ERROR without its two-cycle form", k));
        if (!pulsed) complain($sformatf("pulse in cycle %0d: ERROR with no reset", k));
        if (u_ahb.reply_waits[0] != k + 2)
          complain($sformatf("pulse in cycle %0d: ERROR ends in cycle %0d, expected %0d", k,
                             u_ahb.reply_waits[0] + 1, k + 3));
        error_last = k;
      end else if (u_ahb.reply_resp[0] === 1'b0) begin
        if (u_ahb.reply_rdata[0] !== pattern)
          complain($sformatf("pulse in cycle %0d: read gives %h, expected %h or ERROR", k, u_ahb.reply_rdata[0], pattern));
        if (pulsed && k < u_ahb.reply_waits[0])
          complain($sformatf("pulse in cycle %0d: OKAY, although the reset came before the last wait state (%0d)",
                             k, u_ahb.reply_waits[0]));
        if (pulsed && k < okay_first) okay_first = k;
        if (u_ahb.reply_waits[0] > longest) longest = u_ahb.reply_waits[0];
      end else begin
        complain($sformatf("pulse in cycle %0d: response unknown", k));
      end
      u_ahb.release_bus();
      wait_hclk(12);
      check_reg(target, pulsed ? 32'hFFFF_FFFF : pattern, 32'hFFFF_FFFF);
      if (!pulsed) break;
      k++;
      if (k > 200) begin
        complain("pixel-domain read never completes");
        break;
      end
    end
    // A read has 10 wait states at most at 8.47 ns and 9 at 7.69 ns.
    if (error_last > (pix_period > 8.0 ? 10 : 9) - 1)
      complain($sformatf("pulses: ERROR up to cycle %0d, after the last wait state", error_last));
    $display("pixel reset pulses: ERROR up to cycle %0d, OKAY from cycle %0d, at most %0d wait states",
             error_last, okay_first, longest);
    $display("pixel reset pulses covered %0d hclk cycles of a read", k);
    reset_in_last_wait();
    check_reg(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF);
    cut_threshold_writes();
  endtask

  // A threshold write is cut by hresetn at each nanosecond of its handshake,
  // and another threshold of the same lane is read in the first cycle after
  // the release. The cut write may or may not take effect, but no other
  // threshold may change, then or after the write's own wait has run out.
  localparam logic [31:0] CUT_OTHER = 32'h3C3C_3C3C;
  localparam int LATE_CUT_FROM = 160;   // ns before the write completes
  localparam int LATE_CUT_TO   = 100;

  logic [31:0] cut_previous;
  int          cut_taken;

  task automatic cut_one_write(input int step, input int phase, output bit cut);
    logic [11:0] target;
    logic [11:0] other;
    logic [31:0] pattern;
    logic [31:0] value;
    realtime     cut_time;
    target  = threshold_addr(0, 6);
    other   = threshold_addr(0, 11);
    pattern = 32'hA500_0000 | 32'(phase << 16) | 32'(step);
    cut = 0;
    u_ahb.acquire();
    u_ahb.clear_replies();
    fork
      begin
        u_ahb.push_write(target, pattern);
        u_ahb.run();
      end
      begin
        @(u_ahb.accepted);
        #(real'(step) + 0.5);
        if (u_ahb.replies() == 0) begin
          cut = 1;
          cut_time = $realtime;
          u_ahb.assert_reset();
        end
      end
    join
    if (!cut) begin
      expect_okay("threshold write that completes before the cut", u_ahb.reply_resp[0]);
      u_ahb.release_bus();
      check_reg(target, pattern, 32'hFFFF_FFFF);
      check_reg(other, CUT_OTHER, 32'hFFFF_FFFF);
      cut_previous = pattern;
      return;
    end
    // Released on the first falling edge of hclk at least 40 ns on, so that
    // the next access reaches the pixel side as early as the bus allows.
    if ($realtime < cut_time + 40.0) #(cut_time + 40.0 - $realtime);
    u_ahb.release_pending = 1;
    u_ahb.clear_replies();
    u_ahb.push_read(other);
    u_ahb.run();
    expect_okay($sformatf("cut %0d.%0d: read in the first cycle after hresetn", phase, step), u_ahb.reply_resp[0]);
    if (u_ahb.reply_rdata[0] !== CUT_OTHER)
      complain($sformatf("cut %0d.%0d: THRESHOLD_0_11 reads %h right after the cut, expected %h",
                         phase, step, u_ahb.reply_rdata[0], CUT_OTHER));
    u_ahb.release_bus();
    wait_pix(20);
    check_reg(other, CUT_OTHER, 32'hFFFF_FFFF);
    reg_read(target, value);
    if (value === pattern) begin
      cut_taken++;
    end else if (value !== cut_previous) begin
      complain($sformatf("cut %0d.%0d: THRESHOLD_0_6 reads %h, expected %h or %h", phase, step, value,
                         cut_previous, pattern));
    end
    cut_previous = value;
  endtask


  task automatic cut_threshold_writes();
    int  step;
    int  last_step;
    int  attempts;
    bit  cut;
    cut_previous = 32'h0;
    cut_taken    = 0;
    attempts     = 0;
    reg_write(threshold_addr(0, 11), CUT_OTHER);
    reg_write(threshold_addr(0, 6), cut_previous);
    for (step = 0; step <= 400; step++) begin
      cut_one_write(step, 0, cut);
      attempts++;
      if (!cut) break;
    end
    if (step > 400) complain("threshold write never completes before the cut");
    last_step = step;

    // The late cut points again from three more phases of hclk against the
    // pixel clock, because a write that the pixel side has passed to the lane
    // is only seen to land on the right word if the next access reaches the
    // lane before the write takes effect, which only some phases allow.
    for (int phase = 1; phase < 4; phase++) begin
      for (step = last_step - LATE_CUT_FROM; step < last_step - LATE_CUT_TO; step++) begin
        wait_hclk(phase);
        cut_one_write(step, phase, cut);
        attempts++;
        if (!cut) complain($sformatf("cut %0d.%0d: threshold write completed before the cut", phase, step));
      end
    end
    $display("hresetn cut a threshold write at %0d points, %0d of them took effect", attempts, cut_taken);
  endtask

  // COUNTER CLEARS
  // Each counter read is bracketed by the counts of the event file. A count is certain once it
  // falls after the end of the counter's last zeroing and settles before the read starts, and
  // possible if it can settle after the zeroing starts and comes before the read ends.
  // SUM_DROPS is read first, since it counts fastest.
  localparam logic [11:0] COUNTER_REGS [5] = '{SUM_DROPS, FRAMING_ERRORS, LINE_ERRORS, HISTORY_MISSES, ALIGN_ERRORS};
  localparam string COUNTER_NAMES [5] = '{"SUM_DROPS", "FRAMING_ERRORS", "LINE_ERRORS", "HISTORY_MISSES", "ALIGN_ERRORS"};

  int access_start[$];
  int access_end[$];
  int zero_start [5];
  int zero_end [5];
  bit writes_done;

  initial begin
    writes_done = 0;
    foreach (zero_start[i]) begin
      zero_start[i] = -(1 << 20);
      zero_end[i]   = -(1 << 20);
    end
  end

  // Runs the queued accesses and records the pixel edge at which each one left its address phase
  // and the edge after its reply.
  task automatic run_timed(input int accesses);
    access_start.delete();
    access_end.delete();
    fork
      u_ahb.run();
      for (int i = 0; i < accesses; i++) begin
        @(u_ahb.accepted);
        access_start.push_back(cyc);
      end
      for (int i = 0; i < accesses; i++) begin
        while (u_ahb.replies() <= i) @(negedge hclk);
        access_end.push_back(cyc);
      end
    join
  endtask

  function automatic void count_range(input int counter, input int from, input int to, input int read_start,
                                      input int read_end, output int low, output int high);
    int t;
    low  = 0;
    high = 0;
    for (int i = 0; i < n_events; i++) begin
      if (events[i][11:0] != COUNTER_REGS[counter]) continue;
      t = int'(events[i][63:32]);
      if (t > to && t + COUNT_LAG < read_start) low++;
      if (t + COUNT_LAG > from && t <= read_end) high++;
    end
  endfunction

  function automatic void count_bracket(input int counter, input int read_start, input int read_end,
                                        output int low, output int high);
    count_range(counter, zero_start[counter], zero_end[counter], read_start, read_end, low, high);
  endfunction

  task automatic check_counter_reads(input string when, input int first, input int last);
    int low;
    int high;
    int n;
    string line;
    n = last - first + 1;
    u_ahb.acquire();
    u_ahb.clear_replies();
    for (int c = first; c <= last; c++) u_ahb.push_read(COUNTER_REGS[c]);
    run_timed(n);
    u_ahb.release_bus();
    line = "";
    for (int c = first; c <= last; c++) begin
      count_bracket(c, access_start[c - first], access_end[c - first], low, high);
      expect_okay(COUNTER_NAMES[c], u_ahb.reply_resp[c - first]);
      if (u_ahb.reply_rdata[c - first][31:16] !== 16'h0 || int'(u_ahb.reply_rdata[c - first][15:0]) < low
          || int'(u_ahb.reply_rdata[c - first][15:0]) > high)
        complain($sformatf("%s: %s reads %h, expected %0d to %0d", when, COUNTER_NAMES[c],
                           u_ahb.reply_rdata[c - first], low, high));
      line = {line, $sformatf(" %0d [%0d, %0d]", u_ahb.reply_rdata[c - first][15:0], low, high)};
    end
    $display("counters %s:%s", when, line);
  endtask

  // Writes of one start line go out back to back, and must all have ended by their deadline,
  // because the case keeps counts and words clear of that window.
  task automatic clear_in_traffic();
    int first;
    int last;
    int start;
    int finish;
    bit history;
    logic [11:0] address;
    logic [31:0] value;
    first = 0;
    while (first < n_writes) begin
      start  = int'(writes[first][127:96]);
      finish = int'(writes[first][95:64]);
      last   = first;
      while (last + 1 < n_writes && int'(writes[last + 1][127:96]) == start) last++;
      while (cyc < start) @(posedge hclk);

      u_ahb.acquire();
      u_ahb.clear_replies();
      for (int i = first; i <= last; i++) u_ahb.push_write(writes[i][43:32], writes[i][31:0]);
      run_timed(last - first + 1);
      history = 0;
      for (int i = first; i <= last; i++) begin
        address = writes[i][43:32];
        value   = writes[i][31:0];
        expect_okay($sformatf("write 0x%03h at line %0d", address, start), u_ahb.reply_resp[i - first]);
        foreach (COUNTER_REGS[c]) begin
          if (address == COUNTER_REGS[c] || address == CONTROL && value[1]) begin
            zero_start[c] = access_start[i - first];
            zero_end[c]   = access_end[i - first];
          end
        end
        if (address == CONTROL && value[0]) history = 1;
      end
      u_ahb.release_bus();
      if (access_end[last - first] > finish)
        complain($sformatf("writes from line %0d ended at line %0d, after line %0d", start,
                           access_end[last - first], finish));

      check_counter_reads($sformatf("after the writes at line %0d", start), 0, 4);
      if (history) begin
        check_reg(STATUS, 32'h0, 32'h0000_07FF);
        check_reg(CONTROL, 32'h0, 32'hFFFF_FFFF);
      end
      first = last + 1;
    end
    writes_done = 1;
  endtask

  // CONTROL WRITES CUT BY HRESETN
  // Each write of 0x3 to CONTROL is cut by hresetn in data-phase cycle 3, after the request has risen.
  // The write may take both effects or neither. Its outcome is read after the cut's judging line from
  // FRAMING_ERRORS, which the case leaves with a count from before the write and none after it. LINE_ERRORS,
  // STATUS and the offsets must then agree with it. The read data is loaded with STATUS before the write,
  // and a threshold is read right after the release, so that a reply that the cut write's acknowledge
  // completed would show.
  int cuts_taken;
  int cuts_dropped;
  bit cuts_done;

  function automatic string kept_or_zeroed(input bit zeroed);
    if (zeroed) return "zeroed";
    return "kept";
  endfunction

  function automatic int window_over(input int from, input int to);
    for (int j = 0; j < n_off; j++)
      if (int'(offsets[j][191:160]) <= from && to <= int'(offsets[j][159:128])) return j;
    return -1;
  endfunction

  task automatic one_control_cut(input int index);
    int          write_line;
    int          judge_line;
    real         delay;
    logic [31:0] status_kept;
    int          zero_from;
    int          zero_to;
    bit          cut;
    realtime     cut_time;
    int          low [2][2];
    int          high [2][2];
    bit          fits [2];
    bit          taken;
    int          window;
    logic [31:0] want;
    logic [31:0] status_read;
    string       what;

    write_line  = int'(cuts[index][127:96]);
    judge_line  = int'(cuts[index][95:64]);
    delay       = real'(cuts[index][63:32]) / 1000.0;
    status_kept = cuts[index][31:0];
    what = $sformatf("CONTROL write at line %0d cut %0.1f ns into cycle 3", write_line, delay);

    // read data loaded with STATUS
    while (cyc < write_line - 30) @(posedge hclk);
    bus_wanted = 1;
    u_ahb.acquire();
    u_ahb.clear_replies();
    u_ahb.push_read(STATUS);
    u_ahb.run();
    expect_okay({what, ": STATUS ahead of the write"}, u_ahb.reply_resp[0]);
    if (cyc >= write_line) complain($sformatf("%s: the bus was not free in time", what));
    while (cyc < write_line) @(posedge hclk);

    // cut write
    u_ahb.clear_replies();
    cut = 0;
    fork
      begin
        u_ahb.push_write(CONTROL, 32'h0000_0003);
        u_ahb.run();
      end
      begin
        @(u_ahb.accepted);
        zero_from = cyc;
        #(2.0 * HCLK_PERIOD + delay);
        if (u_ahb.replies() == 0) begin
          cut = 1;
          cut_time = $realtime;
          u_ahb.assert_reset();
        end
      end
    join
    if (!cut) complain($sformatf("%s: the write ended before the cut", what));

    // first access after the release
    if ($realtime < cut_time + 40.0) #(cut_time + 40.0 - $realtime);
    u_ahb.release_pending = 1;
    u_ahb.clear_replies();
    u_ahb.push_read(threshold_addr(0, 0));
    u_ahb.run();
    zero_to = cyc;
    expect_okay({what, ": read after the release"}, u_ahb.reply_resp[0]);
    if (u_ahb.reply_rdata[0] !== threshold_now(0))
      complain($sformatf("%s: THRESHOLD_0_0 reads %h after the release, expected %h", what, u_ahb.reply_rdata[0],
                         threshold_now(0)));

    // outcome
    while (cyc < judge_line) @(posedge hclk);
    u_ahb.clear_replies();
    u_ahb.push_read(FRAMING_ERRORS);
    u_ahb.push_read(LINE_ERRORS);
    u_ahb.push_read(STATUS);
    for (int lane = 0; lane < 4; lane++) u_ahb.push_read(OFFSET_BASE + 12'(4 * lane));
    run_timed(7);
    status_read = u_ahb.reply_rdata[2];
    for (int i = 0; i < 7; i++) expect_okay({what, ": read of the outcome"}, u_ahb.reply_resp[i]);
    for (int c = 0; c < 2; c++) begin
      count_bracket(c + 1, access_start[c], access_end[c], low[0][c], high[0][c]);
      count_range(c + 1, zero_from, zero_to, access_start[c], access_end[c], low[1][c], high[1][c]);
    end
    for (int k = 0; k < 2; k++)
      fits[k] = int'(u_ahb.reply_rdata[0]) >= low[k][0] && int'(u_ahb.reply_rdata[0]) <= high[k][0];
    if (fits[0] == fits[1]) begin
      complain($sformatf("%s: FRAMING_ERRORS reads %0d, %0d to %0d if kept and %0d to %0d if zeroed", what,
                         u_ahb.reply_rdata[0], low[0][0], high[0][0], low[1][0], high[1][0]));
      taken = 0;
    end else begin
      taken = fits[1];
      if (int'(u_ahb.reply_rdata[1]) < low[taken][1] || int'(u_ahb.reply_rdata[1]) > high[taken][1])
        complain($sformatf("%s: LINE_ERRORS reads %0d, expected %0d to %0d as FRAMING_ERRORS was %s", what,
                           u_ahb.reply_rdata[1], low[taken][1], high[taken][1], kept_or_zeroed(taken)));
      want = taken ? status_kept & 32'h0000_3000 : status_kept;
      if (((status_read ^ want) & STATUS_MASK) !== 32'h0)
        complain($sformatf("%s: STATUS reads %h with the counters %s, expected %h", what, status_read,
                           kept_or_zeroed(taken), want));
      window = window_over(access_start[3], access_end[6]);
      if (window < 0) complain($sformatf("%s: no offset window over lines %0d to %0d", what, access_start[3],
                                         access_end[6]));
      for (int lane = 0; lane < 4 && window >= 0; lane++) begin
        want = offsets[window][32*lane +: 32];
        if (taken) want = want & SATURATION_MASK;
        if (((u_ahb.reply_rdata[3 + lane] ^ want) & OFFSET_MASK) !== 32'h0)
          complain($sformatf("%s: OFFSET_%0d reads %h with the counters %s, expected %h", what, lane,
                             u_ahb.reply_rdata[3 + lane], kept_or_zeroed(taken), want));
      end
    end
    u_ahb.release_bus();
    bus_wanted = 0;

    if (taken) begin
      cuts_taken++;
      foreach (zero_start[c]) begin
        zero_start[c] = zero_from;
        zero_end[c]   = zero_to;
      end
    end else begin
      cuts_dropped++;
    end
    $display("%s: counters %s, STATUS %h", what, kept_or_zeroed(taken), status_read);
  endtask

  // The counters count from the last pixel reset of the stimulus ahead of the cuts.
  task automatic cut_control_writes();
    int last_reset;
    last_reset = -(1 << 20);
    for (int t = 0; t < int'(cuts[0][127:96]); t++) if (stim[t][259]) last_reset = t;
    foreach (zero_start[c]) begin
      zero_start[c] = last_reset;
      zero_end[c]   = last_reset;
    end
    cuts_taken   = 0;
    cuts_dropped = 0;
    for (int i = 0; i < n_cuts; i++) one_control_cut(i);
    $display("cut CONTROL writes: %0d zeroed the counters, %0d kept them", cuts_taken, cuts_dropped);
    cuts_done = 1;
  endtask

  // END OF RUN
  task automatic check_counters();
    check_reg(FRAMING_ERRORS, counts[0][31:0], COUNT_MASK);
    check_reg(LINE_ERRORS,    counts[1][31:0], COUNT_MASK);
    check_reg(HISTORY_MISSES, counts[2][31:0], COUNT_MASK);
    check_reg(STATUS,         counts[3][31:0], STATUS_MASK);
    check_reg(ALIGN_ERRORS,   32'h0, COUNT_MASK);
  endtask

  // A mark 1 to 3 clocks after another abandons the lanes of the other's set not yet offered, and
  // SUM_DROPS counts them. The first mark after a reset pushes no set.
  function automatic int abandoned_summaries();
    int count;
    int last;
    bit seen;
    count = 0;
    last  = -1;
    seen  = 0;
    for (int t = 0; t < n_stim; t++) begin
      if (stim[t][259]) begin
        last = -1;
        seen = 0;
      end else if (stim[t][258] && stim[t][257] && stim[t][256]) begin
        if (last >= 0 && t - last < 4) count += 4 - (t - last);
        last = seen ? t : -1;
        seen = 1;
      end
    end
    return count;
  endfunction

  // A stalled FIFO as the bench expects it: indices of the summaries held, in
  // order, and the drops counted so far.
  int  held_q[$];
  int  drops_expected;
  bit  refill_done;

  function automatic void stall_from_empty(input int total);
    held_q.delete();
    for (int i = 0; i < total && i < 16; i++) held_q.push_back(i);
    drops_expected = total - held_q.size();
  endfunction

  task automatic read_held(input int pairs, input string when);
    int index;
    u_ahb.acquire();
    u_ahb.clear_replies();
    for (int i = 0; i < pairs; i++) begin
      u_ahb.push_read(SUM_HEAD);
      u_ahb.push_read(SUM_POP);
    end
    u_ahb.run();
    for (int i = 0; i < pairs; i++) begin
      index = held_q.pop_front();
      expect_okay("SUM_HEAD", u_ahb.reply_resp[2*i]);
      expect_okay("SUM_POP", u_ahb.reply_resp[2*i+1]);
      if (!summary_equal(u_ahb.reply_rdata[2*i], u_ahb.reply_rdata[2*i+1], index))
        complain($sformatf("%s: pair %0d is %h %h, expected summary %0d %h", when, i, u_ahb.reply_rdata[2*i],
                           u_ahb.reply_rdata[2*i+1], index, summaries[index][63:0]));
    end
    u_ahb.release_bus();
  endtask

  task automatic check_stalled_fifo();
    int dropped;
    check_reg(SUM_LEVEL, 32'(held_q.size()), 32'h1F);
    read_held(held_q.size(), "stalled FIFO");
    u_ahb.acquire();
    u_ahb.clear_replies();
    u_ahb.push_read(SUM_LEVEL);
    u_ahb.push_read(SUM_HEAD);
    u_ahb.push_read(SUM_POP);
    u_ahb.push_read(SUM_POP);
    u_ahb.push_read(SUM_LEVEL);
    u_ahb.run();
    for (int i = 0; i < 5; i++) begin
      expect_zero_wait($sformatf("empty FIFO read %0d", i), i);
      if (u_ahb.reply_rdata[i] !== 32'h0)
        complain($sformatf("empty FIFO read %0d gives %h", i, u_ahb.reply_rdata[i]));
    end
    u_ahb.release_bus();
    if (timed_writes) begin
      check_counter_reads("after play", 0, 4);
    end else begin
      dropped = drops_expected > 65535 ? 65535 : drops_expected;
      check_reg(SUM_DROPS, 32'(dropped), COUNT_MASK);
    end
  endtask

  // After the pause the sets refill the empty FIFO. Once it is full it is read
  // down to 13, 14 and 15 entries between marks, so the next sets find room for
  // 3, 2 and 1 summaries, written in lane order, and the rest are dropped.
  task automatic refill_after_pause();
    int targets[$];
    int set;
    int deadline_line;
    targets = '{13, 14, 15};
    while (cyc < pause_line + LATENCY + SET_SETTLE) @(posedge hclk);
    stall_from_empty(4 * sets_before_pause);
    check_stalled_fifo();

    foreach (later_marks[j]) begin
      set = sets_before_pause + j;
      for (int lane = 0; lane < 4; lane++) begin
        if (held_q.size() < 16) held_q.push_back(4 * set + lane);
        else drops_expected++;
      end
      while (cyc < later_marks[j] + LATENCY + SET_SETTLE) @(posedge hclk);
      check_reg(SUM_LEVEL, 32'(held_q.size()), 32'h1F);
      check_reg(SUM_DROPS, 32'(drops_expected), COUNT_MASK);
      if (held_q.size() == 16 && targets.size() != 0)
        read_held(16 - targets.pop_front(), $sformatf("set of the mark at line %0d", later_marks[j]));
      // The read pointer must have crossed before the next set is pushed.
      deadline_line = j + 1 < later_marks.size() ? later_marks[j + 1] + LATENCY - 10 : 1 << 30;
      if (cyc > deadline_line)
        complain($sformatf("reads after the mark at line %0d ended at line %0d, after line %0d",
                           later_marks[j], cyc, deadline_line));
    end
    if (targets.size() != 0) complain("the FIFO was not full before every read-down");
    refill_done = 1;
  endtask

  // FIGURES
  task automatic report_figures();
    int best_from;
    int best_length;
    int from;
    int words;
    real rate;
    best_from   = 0;
    best_length = 0;
    from        = -1;
    for (int t = 0; t <= n_stim; t++) begin
      if (t < n_stim && stim[t][258] && !stim[t][259]) begin
        if (from < 0) from = t;
      end else if (from >= 0) begin
        if (t - from > best_length) begin
          best_length = t - from;
          best_from   = from;
        end
        from = -1;
      end
    end
    if (best_length == 0 || latency_max < 0) begin
      complain("no sustained window for the figures");
      return;
    end
    words = 0;
    for (int c = best_from + latency_max; c < best_from + latency_max + best_length; c++)
      if (c < MAX_LINES + 64 && res_seen[c]) words++;
    rate = real'(words) / real'(best_length);
    $display("sustained window: %0d clocks from line %0d, %0d result words", best_length, best_from, words);
    $display("FIGURE pixels_per_clock %0.3f", 32.0 * rate);
    $display("FIGURE lane_pixels_per_clock %0.3f", 8.0 * rate);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_min != latency_max) complain($sformatf("latency varies from %0d to %0d", latency_min, latency_max));
  endtask

  // WATCHDOG
  realtime deadline;

  initial begin
    deadline = 5.0e6;
    #1;
    while ($realtime < deadline) #(10000.0);
    complain("watchdog: the run did not finish");
    finish_run();
  end

  // MAIN SEQUENCE
  initial begin
    errors           = 0;
    sum_index        = 0;
    sum_taken        = 0;
    reader_stop      = 0;
    reader_done      = 0;
    bus_wanted       = 0;
    read_offsets     = 0;
    poll_reader      = 1;
    full_rate_reader = 0;
    loose_summaries  = 0;
    timed_writes     = 0;
    cut_writes       = 0;
    cuts_done        = 0;
    hresetn_line     = 0;
    refill_done      = 0;
    pushes_done      = 0;
    foreach (exp_missed[i]) exp_missed[i] = 0;
    foreach (res_seen[i]) res_seen[i] = 0;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    base = {"tests/cases/", test};
    this_files = '{".stim.hex", ".exp.hex", ".mask.hex", ".thr.hex", ".sum.hex", ".cnt.hex"};
    case (test)
      "workload", "back_to_back", "framing", "arming", "broken", "registers": ;
      "offsets", "edges": begin
        read_offsets = 1;
        this_files.push_back(".off.hex");
      end
      "fifo_full_rate": begin
        poll_reader      = 0;
        full_rate_reader = 1;
      end
      "fifo_stalled": poll_reader = 0;
      "resets": begin
        loose_summaries = 1;
        cut_writes      = 1;
        this_files.push_back(".off.hex");
        this_files.push_back(".evt.hex");
        this_files.push_back(".cut.hex");
      end
      "counter_clear": begin
        poll_reader  = 0;
        timed_writes = 1;
        this_files.push_back(".reg.hex");
        this_files.push_back(".evt.hex");
      end
      default: begin
        complain({"unknown test ", test});
        finish_run();
      end
    endcase
    $display("run %s, pixel clock %0.3f ns", test, pix_period);

    load_case();
    if (errors != 0) finish_run();
    deadline = real'(n_stim) * pix_period + 400000.0;
    if (test == "resets") deadline += 200000.0;
    if (test == "arming") find_arm_line();
    if (test == "arming") $display("armed from line %0d, sector mark at line %0d", arm_line, arm_mark);
    if (test == "resets") hresetn_line = quiet_line();
    if (test == "fifo_full_rate" || test == "fifo_stalled") find_pause();
    else pause_line = n_stim;

    // reset both domains
    bench_rst_n = 1'b0;
    u_ahb.bus_reset(6, 0);
    #(60.0);
    @(negedge pix_clk);
    bench_rst_n = 1'b1;
    wait_pix(4);
    checking = 1;

    write_thresholds();
    if (test == "registers") check_thresholds(0, 0);
    wait_pix(4);

    // play and check
    fork
      if (poll_reader) poll_summaries();
      if (full_rate_reader) read_at_full_rate();
      if (test == "fifo_stalled" && pause_line < n_stim) refill_after_pause();
      if (read_offsets) read_offset_windows();
      if (test == "arming") watch_armed_bit();
      if (test == "resets") bus_reset_in_traffic();
      if (test == "resets") hresetn_in_pushes();
      if (timed_writes) clear_in_traffic();
      if (cut_writes) cut_control_writes();
    join_none
    play_request = 1;
    while (!play_done()) @(posedge pix_clk);
    wait_pix(LATENCY + 40);
    wait_hclk(10);
    if (poll_reader || full_rate_reader) stop_reader();
    else wait_hclk(1);
    if (timed_writes) wait (writes_done);
    if (cut_writes) wait (cuts_done);
    if (test == "resets") wait (pushes_done);

    if (exp_index != n_exp)
      complain($sformatf("%0d of %0d expected results seen", exp_index, n_exp));

    // counters and summaries
    if (cut_writes) begin
      check_reg(STATUS, counts[3][31:0], STATUS_MASK);
      check_reg(ALIGN_ERRORS, 32'h0, COUNT_MASK);
      check_counter_reads("after play", 1, 3);
    end else begin
      check_counters();
    end
    if (test == "fifo_stalled" || timed_writes) begin
      if (pause_line < n_stim) wait (refill_done);
      else stall_from_empty(n_sum);
      check_stalled_fifo();
    end else if (!loose_summaries) begin
      if (sum_index != n_sum) complain($sformatf("%0d of %0d summaries read", sum_index, n_sum));
      check_reg(SUM_DROPS, 32'(abandoned_summaries()), COUNT_MASK);
    end else begin
      $display("%0d summaries read, all in order among the %0d expected", sum_taken, n_sum);
    end

    if (test == "workload") report_figures();
    if (test == "registers") check_register_map();
    if (test == "resets") check_resets();

    wait_pix(4);
    finish_run();
  end

endmodule
