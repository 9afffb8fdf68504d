`timescale 1ns/1ps

`include "arc_ahb_master.sv"

module reset_minimum_tb;

  localparam real HCLK_PERIOD  = 10.0;
  localparam real RESET_NS     = 40.0;   // every pulse, the minimum length
  localparam real MARGIN       = 0.3;    // nearest approach of a reset edge to a rising clock edge
  localparam real PHASE_MARGIN = 0.4;    // handshake edges kept this far from the other clock
  localparam real PHASE_MATCH  = 0.05;   // a disturbed access repeats its undisturbed pixel phase this closely
  localparam real EPS          = 0.001;
  localparam int  LATENCY      = 14;
  localparam int  SETTLE       = 40;     // pixel clocks from the last word to a quiet bus
  localparam int  ERROR_LIMIT  = 40;
  localparam int  KINDS        = 8;      // pix_rst_n alone, hresetn alone, both with d = -2 to 3
  localparam int  READ_CYCLES  = 19;     // address phase and data-phase cycles 1 to 18
  localparam int  WRITE_CYCLES = 29;
  localparam int  PUSH_FIRST   = -1;     // clocks ending at m+2 to m+7
  localparam int  PUSH_LAST    = 4;
  localparam int  POP_FIRST    = -1;     // the cycle before the address phase to the fifth after it
  localparam int  POP_LAST     = 5;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDR        = 12'h000;
  localparam logic [11:0] SUM_LEVEL      = 12'h004;
  localparam logic [11:0] SUM_HEAD       = 12'h010;
  localparam logic [11:0] SUM_POP        = 12'h014;
  localparam logic [11:0] CONTROL        = 12'h020;
  localparam logic [11:0] STATUS         = 12'h024;
  localparam logic [11:0] FRAMING_ERRORS = 12'h028;
  localparam logic [11:0] LINE_ERRORS    = 12'h02C;
  localparam logic [11:0] HISTORY_MISSES = 12'h030;
  localparam logic [11:0] SUM_DROPS      = 12'h034;
  localparam logic [11:0] ALIGN_ERRORS   = 12'h038;
  localparam logic [11:0] OFFSET_BASE    = 12'h040;
  localparam logic [11:0] THRESHOLD_BASE = 12'h100;
  localparam logic [31:0] ID_VALUE       = 32'h4D41_5243;
  localparam logic [31:0] OFFSET_VALID   = 32'h0700_0000;
  localparam logic [11:0] CHECKED [15]   = '{ID_ADDR, SUM_LEVEL, SUM_HEAD, SUM_POP, SUM_DROPS, STATUS, FRAMING_ERRORS,
                                             LINE_ERRORS, HISTORY_MISSES, ALIGN_ERRORS, CONTROL, OFFSET_BASE,
                                             OFFSET_BASE + 12'h4, OFFSET_BASE + 12'h8, OFFSET_BASE + 12'hC};

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam int PIX  = 0;
  localparam int HOST = 1;

  localparam int T_READ  = 0;
  localparam int T_WRITE = 1;
  localparam int T_PUSH  = 2;
  localparam int T_POP   = 3;

  // RUN SETTINGS
  real   pix_period;
  int    seed;
  string part;

  // RANDOM NUMBERS
  // An own generator, so that a seed gives the same run in any simulator.
  int unsigned rng_state;

  function automatic int unsigned draw();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(draw() % (high - low + 1));
  endfunction

  function automatic real unit();
    return real'(draw() % 1000000) / 1000000.0;
  endfunction

  // CLOCKS
  logic pix_clk;
  logic hclk;
  real  pix_origin;   // first rising edge
  real  hclk_origin;

  function automatic realtime pix_edge(input int n);
    return pix_origin + n * pix_period;
  endfunction

  function automatic realtime hclk_edge(input int n);
    return hclk_origin + n * HCLK_PERIOD;
  endfunction

  // index of the first rising edge after t, one that meets t excluded
  function automatic int edge_after(input realtime t, input real origin, input real period);
    int n;
    n = $rtoi($floor((t - origin) / period));
    while (origin + n * period <= t + EPS) n++;
    while (origin + (n - 1) * period > t + EPS) n--;
    return n;
  endfunction

  function automatic int pix_after(input realtime t);
    return edge_after(t, pix_origin, pix_period);
  endfunction

  function automatic int hclk_after(input realtime t);
    return edge_after(t, hclk_origin, HCLK_PERIOD);
  endfunction

  function automatic int hclk_now();
    return $rtoi($floor(($realtime - hclk_origin) / HCLK_PERIOD + 0.5));
  endfunction

  function automatic int pix_now();
    return $rtoi($floor(($realtime - pix_origin) / pix_period + 0.5));
  endfunction

  function automatic real clock_distance(input realtime t, input real origin, input real period);
    real x;
    x = (t - origin) / period;
    x = x - $floor(x);
    return (x < 0.5 ? x : 1.0 - x) * period;
  endfunction

  function automatic real edge_distance(input realtime t);
    real a;
    real b;
    a = clock_distance(t, pix_origin, pix_period);
    b = clock_distance(t, hclk_origin, HCLK_PERIOD);
    return a < b ? a : b;
  endfunction

  // time from t to the next rising pixel edge
  function automatic real pixel_phase(input realtime t);
    return pix_edge(pix_after(t)) - t;
  endfunction

  task automatic wait_until(input realtime t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // returns at rising edge n of hclk, or at once if it has passed
  task automatic wait_hclk_edge(input int n);
    if ($realtime < hclk_edge(n) - EPS) begin
      wait_until(hclk_edge(n) - 1.0);
      @(posedge hclk);
    end
  endtask

  // DESIGN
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
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [23:0] scan_out;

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
    .hready     (hreadyout),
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
    .hready  (hreadyout),
    .hresp   (hresp),
    .hrdata  (hrdata)
  );

  // VERDICT
  int errors;
  int cases_run;
  int accesses_checked;
  int results_checked;
  int results_in_host_reset;   // compared while hresetn was low
  int flags_seen;
  int summaries_read;

  function automatic void finish_run();
    int total;
    total = errors + u_ahb.errors;
    if (total == 0) begin
      $display("RESET MINIMUM PASS %0d cases, %0d accesses, seed %0d, pixel clock %0.3f ns",
               cases_run, accesses_checked, seed, pix_period);
    end else begin
      $display("RESET MINIMUM FAIL %0d errors after %0d cases, seed %0d, pixel clock %0.3f ns",
               total, cases_run, seed, pix_period);
      $error("minimum reset run failed");
    end
    $finish;
  endfunction

  function automatic void complain(input string text);
    errors++;
    $display("ERROR %0t: %s", $realtime, text);
    if (errors + u_ahb.errors >= ERROR_LIMIT) finish_run();
  endfunction

  // PIXEL MODEL
  // Every pixel of a sector has one value, so every shift sums alike, every
  // offset is 0 and each result byte follows from the values of the sectors
  // held in the three reference memories.
  bit         seq_idle;
  int         seq_lines;        // lines of the current sector so far
  int         seq_previous;     // length of the epoch's previous complete sector, 0 if none
  int         seq_period;
  int         seq_complete;
  bit         seq_armed;
  bit         seq_arm_pending;  // armed from line 1 of this sector
  int         seq_memory;
  int         seq_count [4];
  int         seq_value [4];
  int         marks_since_reset;
  bit         offsets_cleared;  // valid bits still 0 since the last pixel reset
  logic [7:0] thr [4][64];
  int         count_framing;
  int         count_miss;
  int         count_drops;

  // summaries at the east ports
  int east_sector;              // -1 until the first mark after a pixel reset
  int east_line;
  int acc_defects [4];
  int acc_peak [4];
  int acc_line [4];
  int acc_place [4];

  typedef struct packed {
    logic [31:0] head;
    logic [31:0] pop;
  } entry_t;

  entry_t fifo [$];

  function automatic int saturate(input int value, input int limit);
    return value > limit ? limit : value;
  endfunction

  function automatic void clear_accumulators();
    for (int lane = 0; lane < 4; lane++) begin
      acc_defects[lane] = 0;
      acc_peak[lane]    = 0;
      acc_line[lane]    = 0;
      acc_place[lane]   = 0;
    end
  endfunction

  function automatic void history_clear();
    for (int i = 0; i < 4; i++) seq_count[i] = 0;
    seq_complete    = 0;
    seq_period      = 0;
    seq_previous    = 0;
    seq_armed       = 0;
    seq_arm_pending = 0;
  endfunction

  function automatic logic [31:0] threshold_word(input int lane, input int word);
    return {thr[lane][4 * word + 3], thr[lane][4 * word + 2], thr[lane][4 * word + 1], thr[lane][4 * word]};
  endfunction

  function automatic void set_threshold(input int lane, input int word, input logic [31:0] value);
    for (int b = 0; b < 4; b++) thr[lane][4 * word + b] = value[8 * b +: 8];
  endfunction

  function automatic int median3(input int a, input int b, input int c);
    if ((a <= b && b <= c) || (c <= b && b <= a)) return b;
    if ((b <= a && a <= c) || (c <= a && a <= b)) return a;
    return c;
  endfunction

  // EXPECTED RESULTS AND SUMMARY OFFERS
  typedef struct packed {
    int           due;
    logic         line;
    logic         sector;
    logic [255:0] data;
    logic [255:0] care;
  } result_t;

  typedef struct packed {
    logic         valid;
    logic         line;
    logic         sector;
    logic [7:0]   value;
    logic [255:0] data;
    logic [255:0] care;
    logic         has_set;
    logic [127:0] heads;
    logic [127:0] pops;
  } word_t;

  typedef struct packed {
    int          due;
    logic [31:0] head;
    logic [31:0] pop;
  } offer_t;

  result_t results [$];
  word_t   words [$];
  offer_t  offers [$];
  int      last_mark_edge;
  bit      watch_results;
  logic [255:0] last_result;     // res_data must hold it while res_valid is low
  bit           last_result_known;

  // RESET TIMELINE OF THE CURRENT CASE
  realtime pix_fall_at;
  realtime pix_rise_at;
  realtime host_fall_at;
  realtime host_rise_at;
  bit      pix_pulse;
  bit      host_pulse;
  realtime write_side_fall;     // the FIFO's write side is in reset from here to write_side_rise
  realtime write_side_rise;

  function automatic void pixel_reset_model();
    seq_idle          = 1;
    seq_lines         = 0;
    seq_memory        = 0;
    marks_since_reset = 0;
    offsets_cleared   = 1;
    history_clear();
    for (int lane = 0; lane < 4; lane++)
      for (int p = 0; p < 64; p++) thr[lane][p] = 8'hFF;
    count_framing = 0;
    count_miss    = 0;
    count_drops   = 0;
    east_sector   = -1;
    east_line     = 0;
    clear_accumulators();
    if (words.size() != 0) complain("bench: pixel reset with words still queued");
    results.delete();
    offers.delete();
    fifo.delete();
    last_result_known = 0;
  endfunction

  function automatic void host_reset_model();
    fifo.delete();
    write_side_fall = $realtime;
    write_side_rise = 1.0e15;
  endfunction

  // one line and its expected results
  task automatic feed_line(input bit mark, input logic [7:0] value);
    word_t        w;
    bit           held;
    bit           enabled;
    int           index;
    int           d;
    int           clamped;
    int           magnitude;
    int           flagged;
    int           first;
    logic [7:0]   result_byte;
    logic [255:0] data [8];
    logic [255:0] care [8];
    bit           has_set;
    logic [127:0] heads;
    logic [127:0] pops;

    if (pix_rst_n !== 1'b1 || (pix_pulse && $realtime < pix_rise_at + 3 * pix_period))
      complain("bench: a line fed while the pixel domain is in reset");

    // sequencer
    if (mark) begin
      marks_since_reset++;
      if (!seq_idle) begin
        if (seq_lines < 2 || seq_lines > 64 || (seq_previous != 0 && seq_lines != seq_previous)) begin
          count_framing = saturate(count_framing + 1, 65535);
          history_clear();
        end else begin
          seq_period   = seq_lines;
          seq_complete = saturate(seq_complete + 1, 7);
          seq_previous = seq_lines;
        end
      end
      seq_idle        = 0;
      seq_memory      = (seq_memory + 1) % 4;
      seq_count[seq_memory] = 0;
      seq_lines       = 0;
      seq_arm_pending = seq_complete >= 4 && !seq_armed;
    end
    index = seq_lines;
    if (seq_arm_pending && index == 1) begin
      seq_armed       = 1;
      seq_arm_pending = 0;
    end
    if (offsets_cleared && marks_since_reset >= 3 && index >= 1) offsets_cleared = 0;
    held = !seq_idle;
    for (int r = 1; r <= 3; r++) if (index >= seq_count[(seq_memory + 4 - r) % 4]) held = 0;
    enabled = seq_armed && held;
    if (seq_armed && !held) count_miss = saturate(count_miss + 1, 65535);
    d = int'(value) - median3(seq_value[(seq_memory + 3) % 4], seq_value[(seq_memory + 2) % 4],
                              seq_value[(seq_memory + 1) % 4]);
    if (!seq_idle && index < 64) begin
      seq_count[seq_memory]++;
      seq_value[seq_memory] = int'(value);
    end
    seq_lines++;
    clamped   = d > 63 ? 63 : d < -64 ? -64 : d;
    magnitude = clamped < 0 ? -clamped : clamped;

    // summaries: the mark ends the sector at the east ports
    has_set = 0;
    heads   = '0;
    pops    = '0;
    if (mark) begin
      if (east_sector >= 0) begin
        has_set = 1;
        for (int lane = 0; lane < 4; lane++) begin
          heads[32 * lane +: 32] = {1'b1, 15'(east_sector), 2'(lane), 1'b0, 13'(acc_defects[lane])};
          pops[32 * lane +: 32]  = {13'b0, 6'(acc_line[lane]), 6'(acc_place[lane]), 7'(acc_peak[lane])};
        end
        east_sector = (east_sector + 1) % 32768;
      end else begin
        east_sector = 0;
      end
      clear_accumulators();
      east_line = 0;
    end

    // result bytes
    for (int k = 0; k < 8; k++) begin
      data[k] = '0;
      care[k] = '0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      flagged = 0;
      first   = -1;
      for (int p = 0; p < 64; p++) begin
        result_byte = {enabled && (d < 0 ? -d : d) > int'(thr[lane][p]), 7'(clamped)};
        if (result_byte[7]) begin
          flagged++;
          if (first < 0) first = p;
        end
        data[p / 8][64 * lane + 8 * (p % 8) +: 8] = result_byte;
        care[p / 8][64 * lane + 8 * (p % 8) +: 8] = held ? 8'hFF : 8'h80;
      end
      if (east_sector >= 0 && flagged > 0) begin
        acc_defects[lane] = saturate(acc_defects[lane] + flagged, 8191);
        if (magnitude > acc_peak[lane]) begin
          acc_peak[lane]  = magnitude;
          acc_line[lane]  = east_line;
          acc_place[lane] = first;
        end
      end
    end
    if (east_sector >= 0) east_line++;

    for (int k = 0; k < 8; k++) begin
      w.valid   = 1'b1;
      w.line    = k == 0;
      w.sector  = mark && k == 0;
      w.value   = value;
      w.data    = data[k];
      w.care    = care[k];
      w.has_set = has_set && k == 0;
      w.heads   = heads;
      w.pops    = pops;
      words.push_back(w);
    end
  endtask

  task automatic feed_gap(input int clocks);
    word_t w;
    w = '0;
    repeat (clocks) words.push_back(w);
  endtask

  task automatic drain();
    while (words.size() != 0) @(negedge pix_clk);
    @(negedge pix_clk);
  endtask

  task automatic settle();
    drain();
    repeat (SETTLE) @(posedge pix_clk);
  endtask

  // Inputs change on the falling edge, so each word is sampled on the next rising one.
  always @(negedge pix_clk) begin
    word_t w;
    int    e;
    if (words.size() != 0) begin
      w = words.pop_front();
      pix_valid  = w.valid;
      pix_line   = w.line;
      pix_sector = w.sector;
      foreach (pix_data[i]) pix_data[i] = {8{w.value}};
      if (w.valid) begin
        e = pix_after($realtime);
        results.push_back('{e + LATENCY, w.line, w.sector, w.data, w.care});
        if (w.sector) last_mark_edge = e;
        // the mark leaves the east ports at e+13, and lane L is offered in the clock ending at e+16+L
        if (w.has_set)
          for (int lane = 0; lane < 4; lane++)
            offers.push_back('{e + 16 + lane, w.heads[32 * lane +: 32], w.pops[32 * lane +: 32]});
      end
    end else begin
      pix_valid  = 1'b0;
      pix_line   = 1'b0;
      pix_sector = 1'b0;
    end
  end

  // The write side leaves reset on the second or third pixel edge after hresetn rises.
  function automatic void take_offer(input offer_t o);
    realtime t;
    int      first;
    t     = pix_edge(o.due);
    first = pix_after(write_side_rise);
    if (t > write_side_fall && o.due <= first + 1) begin
      count_drops = saturate(count_drops + 1, 65535);
    end else if (t > write_side_fall && o.due == first + 2) begin
      complain("bench: a summary offered on the edge on which the write side may leave reset");
    end else if (fifo.size() == 16) begin
      count_drops = saturate(count_drops + 1, 65535);
    end else begin
      fifo.push_back('{o.head, o.pop});
    end
  endfunction

  always @(posedge pix_clk) begin
    int           e;
    logic [255:0] got;
    if (watch_results) begin
      e = pix_now();
      got = {res_data[3], res_data[2], res_data[1], res_data[0]};
      while (results.size() != 0 && results[0].due < e) begin
        complain($sformatf("no result at pixel edge %0d", results[0].due));
        void'(results.pop_front());
      end
      if (results.size() != 0 && results[0].due == e) begin
        if (res_valid !== 1'b1 || res_line !== results[0].line || res_sector !== results[0].sector)
          complain($sformatf("pixel edge %0d: res_valid %b res_line %b res_sector %b, expected 1 %b %b", e,
                             res_valid, res_line, res_sector, results[0].line, results[0].sector));
        else if (((got ^ results[0].data) & results[0].care) !== 256'h0)
          complain($sformatf("pixel edge %0d: result %h, expected %h under mask %h", e, got,
                             results[0].data, results[0].care));
        results_checked++;
        if (u_ahb.hresetn !== 1'b1) results_in_host_reset++;
        for (int b = 0; b < 32; b++) if (results[0].data[8 * b + 7]) flags_seen++;
        void'(results.pop_front());
      end else if (res_valid !== 1'b0 || res_line !== 1'b0 || res_sector !== 1'b0) begin
        complain($sformatf("pixel edge %0d: res_valid %b res_line %b res_sector %b with no word due", e,
                           res_valid, res_line, res_sector));
      end else if (last_result_known && got !== last_result) begin
        complain($sformatf("pixel edge %0d: res_data changed to %h with res_valid low", e, got));
      end
      if (res_valid === 1'b1) begin
        last_result       = got;
        last_result_known = 1;
      end
      while (offers.size() != 0 && offers[0].due <= e) take_offer(offers.pop_front());
    end
  end

  // BUS
  bit bus_running;
  bit watch_bus;

  task automatic bus_run();
    bus_running = 1;
    u_ahb.run();
    bus_running = 0;
  endtask

  // IDLE BUS
  int outputs_in_reset [4];   // hclk edges with hresetn low, by {hreadyout, hresp}

  always @(posedge hclk) begin
    if (watch_bus && !bus_running && u_ahb.hresetn === 1'b1 && (hreadyout !== 1'b1 || hresp !== 1'b0))
      complain($sformatf("idle bus: hreadyout %b hresp %b", hreadyout, hresp));
    if (watch_bus && u_ahb.hresetn === 1'b0 && !$isunknown({hreadyout, hresp})) outputs_in_reset[{hreadyout, hresp}]++;
  end

  function automatic logic [11:0] threshold_addr(input int lane, input int word);
    return THRESHOLD_BASE + 12'(lane * 'h40 + word * 4);
  endfunction

  function automatic bit fifo_register(input logic [11:0] addr);
    return addr == SUM_LEVEL || addr == SUM_HEAD || addr == SUM_POP;
  endfunction

  function automatic bit pixel_register(input logic [11:0] addr);
    return addr >= CONTROL && addr <= ALIGN_ERRORS || addr >= OFFSET_BASE && addr < OFFSET_BASE + 16
           || addr >= THRESHOLD_BASE && addr < THRESHOLD_BASE + 256;
  endfunction

  function automatic string register_name(input logic [11:0] addr);
    case (addr)
      ID_ADDR:        return "ID";
      SUM_LEVEL:      return "SUM_LEVEL";
      SUM_HEAD:       return "SUM_HEAD";
      SUM_POP:        return "SUM_POP";
      CONTROL:        return "CONTROL";
      STATUS:         return "STATUS";
      FRAMING_ERRORS: return "FRAMING_ERRORS";
      LINE_ERRORS:    return "LINE_ERRORS";
      HISTORY_MISSES: return "HISTORY_MISSES";
      SUM_DROPS:      return "SUM_DROPS";
      ALIGN_ERRORS:   return "ALIGN_ERRORS";
      default: begin
        if (addr >= OFFSET_BASE && addr < OFFSET_BASE + 16) return $sformatf("OFFSET_%0d", (addr - OFFSET_BASE) / 4);
        if (addr >= THRESHOLD_BASE && addr < THRESHOLD_BASE + 256)
          return $sformatf("THRESHOLD_%0d_%0d", (addr - THRESHOLD_BASE) / 'h40, ((addr - THRESHOLD_BASE) % 'h40) / 4);
        return $sformatf("0x%03h", addr);
      end
    endcase
  endfunction

  // read value and compare mask, a SUM_POP popping the model
  function automatic void model_read(input logic [11:0] addr, output logic [31:0] want, output logic [31:0] care);
    entry_t entry;
    care = 32'hFFFF_FFFF;
    want = 32'h0;
    case (addr)
      ID_ADDR:        want = ID_VALUE;
      SUM_LEVEL:      want = 32'(fifo.size());
      SUM_HEAD:       want = fifo.size() != 0 ? fifo[0].head : 32'h0;
      SUM_POP: begin
        if (fifo.size() != 0) begin
          entry = fifo.pop_front();
          want  = entry.pop;
          summaries_read++;
        end
      end
      CONTROL:        want = 32'h0;
      STATUS: begin
        want = {18'b0, 2'(seq_memory), 1'b0, 3'(seq_complete), seq_armed, 7'(seq_period)};
        // between the mark of the arming sector and its line 1 the bit may show either way
        if (seq_arm_pending && seq_lines == 1) care[7] = 1'b0;
      end
      FRAMING_ERRORS: want = 32'(count_framing);
      LINE_ERRORS:    want = 32'h0;
      HISTORY_MISSES: want = 32'(count_miss);
      SUM_DROPS:      want = 32'(count_drops);
      ALIGN_ERRORS:   want = 32'h0;
      default: begin
        if (addr >= OFFSET_BASE && addr < OFFSET_BASE + 16) begin
          if (!offsets_cleared) care = ~OFFSET_VALID;
        end else if (addr >= THRESHOLD_BASE && addr < THRESHOLD_BASE + 256) begin
          want = threshold_word((addr - THRESHOLD_BASE) / 'h40, ((addr - THRESHOLD_BASE) % 'h40) / 4);
        end
      end
    endcase
  endfunction

  function automatic void model_write(input logic [11:0] addr, input logic [31:0] value);
    if (addr >= THRESHOLD_BASE && addr < THRESHOLD_BASE + 256) begin
      set_threshold((addr - THRESHOLD_BASE) / 'h40, ((addr - THRESHOLD_BASE) % 'h40) / 4, value);
    end else if (addr == CONTROL) begin
      if (value[0]) begin
        history_clear();
        seq_idle = 1;
      end
      if (value[1]) begin
        count_framing = 0;
        count_miss    = 0;
        count_drops   = 0;
      end
    end else if (addr == FRAMING_ERRORS) begin
      count_framing = 0;
    end else if (addr == HISTORY_MISSES) begin
      count_miss = 0;
    end else if (addr == SUM_DROPS) begin
      count_drops = 0;
    end
  endfunction

  // REPLIES
  typedef enum int {WANT_OKAY, WANT_ERROR, WANT_LOST} want_kind_t;

  typedef struct packed {
    want_kind_t  kind;
    int          waits_low;
    int          waits_high;
    int          end_edge;     // -1 when not checked
    logic [31:0] word;
    logic [31:0] care;
  } want_t;

  function automatic want_t want_okay(input int low, input int high, input logic [31:0] word, input logic [31:0] care);
    return '{WANT_OKAY, low, high, -1, word, care};
  endfunction

  function automatic want_t want_error(input int waits, input int end_edge);
    return '{WANT_ERROR, waits, waits, end_edge, 32'h0, 32'h0};
  endfunction

  function automatic want_t want_lost();
    return '{WANT_LOST, 0, 0, -1, 32'h0, 32'h0};
  endfunction

  function automatic int read_waits_low();
    return pix_period > 8.0 ? 9 : 8;
  endfunction

  function automatic int threshold_write_waits_low();
    return pix_period > 8.0 ? 19 : 18;
  endfunction

  function automatic int threshold_write_waits_high();
    return pix_period > 8.0 ? 20 : 18;
  endfunction

  typedef struct packed {
    bit          lost;
    logic        resp;
    bit          shape;        // an ERROR had its first cycle with hreadyout low
    int          waits;
    int          end_edge;
    logic [31:0] rdata;
  } reply_t;

  function automatic reply_t reply(input int i);
    return '{u_ahb.reply_lost[i], u_ahb.reply_resp[i], u_ahb.reply_shape[i], u_ahb.reply_waits[i],
             hclk_after(u_ahb.reply_end[i] - 1.0), u_ahb.reply_rdata[i]};
  endfunction

  function automatic string reply_text(input reply_t r);
    string waits;
    if (r.lost) return "lost";
    waits = $sformatf("%0d wait states", r.waits);
    if (r.resp === 1'b0) return $sformatf("OKAY %h after %s", r.rdata, waits);
    if (r.resp === 1'b1 && r.shape) return {"ERROR after ", waits};
    if (r.resp === 1'b1) return {"ERROR with hreadyout high in its first cycle after ", waits};
    return "no response";
  endfunction

  function automatic string want_text(input want_t want);
    string waits;
    if (want.kind == WANT_LOST) return "lost";
    if (want.kind == WANT_ERROR) return $sformatf("two-cycle ERROR after %0d wait states", want.waits_low);
    if (want.waits_high >= 100) waits = $sformatf("at least %0d wait states", want.waits_low);
    else if (want.waits_high == want.waits_low) waits = $sformatf("%0d wait states", want.waits_low);
    else waits = $sformatf("%0d or %0d wait states", want.waits_low, want.waits_high);
    return $sformatf("OKAY %h under %h after %s", want.word, want.care, waits);
  endfunction

  function automatic bit reply_matches(input reply_t r, input want_t want);
    case (want.kind)
      WANT_LOST:  return r.lost;
      WANT_ERROR: return !r.lost && r.resp === 1'b1 && r.shape && r.waits == want.waits_low
                         && (want.end_edge < 0 || r.end_edge == want.end_edge);
      default:    return !r.lost && r.resp === 1'b0 && r.waits >= want.waits_low && r.waits <= want.waits_high
                         && ((r.rdata ^ want.word) & want.care) === 32'h0;
    endcase
  endfunction

  function automatic void check_reply(input string what, input reply_t r, input want_t want);
    accesses_checked++;
    if (!reply_matches(r, want)) complain($sformatf("%s: %s, expected %s", what, reply_text(r), want_text(want)));
  endfunction

  // hclk edge that ended the address phase of reply i
  function automatic int reply_edge(input int i);
    return hclk_after(u_ahb.reply_start[i] - 1.0);
  endfunction

  // Reply to an access whose address phase ends at edge x, after the resets
  // of the case have asserted. hresetn sets pix_alive and clears fifo_alive,
  // and the hclk synchronizers of pix_rst_n release at P+1.
  function automatic want_t after_reset(input logic [11:0] addr, input int x, input bit write);
    int          f1;
    int          p;
    int          e1;
    int          low;
    int          high;
    logic [31:0] word;
    logic [31:0] care;
    f1 = pix_pulse ? hclk_after(pix_fall_at) : -1000000;
    p  = pix_pulse ? hclk_after(pix_rise_at) : -1000000;
    e1 = host_pulse ? hclk_after(host_rise_at) : -1000000;
    if (addr == ID_ADDR) return want_okay(0, 0, ID_VALUE, 32'hFFFF_FFFF);
    if (fifo_register(addr)) begin
      if (host_pulse && x == e1) return want_error(1, -1);
      if (pix_pulse && x > f1 && x <= p + 2) return want_error(1, -1);
      if (write) return want_okay(0, 0, 32'h0, 32'h0);
      model_read(addr, word, care);
      return want_okay(0, 0, word, care);
    end
    if (host_pulse && x == e1) begin
      if (pix_pulse && p + 1 >= e1) return want_error(2, x + 3);
    end else begin
      if (pix_pulse && x == f1) return want_error(2, x + 3);
      if (pix_pulse && x > f1 && x <= p + 2) return want_error(1, -1);
    end
    if (write) begin
      low  = threshold_write_waits_low();
      high = threshold_write_waits_high();
      return want_okay(low, high, 32'h0, 32'h0);
    end
    model_read(addr, word, care);
    low = read_waits_low();
    return want_okay(low, low + 1, word, care);
  endfunction

  // RANDOM BUS ACCESSES
  typedef enum int {A_READ, A_WRITE, A_BAD, A_IDLE} access_kind_t;

  task automatic bus_phase(input int count, input int pops);
    access_kind_t kinds [$];
    logic [11:0]  addrs [$];
    logic [31:0]  datas [$];
    logic [31:0]  want;
    logic [31:0]  care;
    logic [31:0]  value;
    int           roll;
    int           lane;
    int           word;
    logic [11:0]  addr;
    logic [2:0]   size;

    for (int i = 0; i < count + pops; i++) begin
      roll = i < pops ? 1000 : pick(0, 99);
      if (roll == 1000) begin
        kinds.push_back(A_READ);
        addrs.push_back(pick(0, 3) == 0 ? SUM_HEAD : SUM_POP);
        datas.push_back(32'h0);
        if (addrs[$] == SUM_HEAD) begin
          kinds.push_back(A_READ);
          addrs.push_back(SUM_POP);
          datas.push_back(32'h0);
        end
      end else if (roll < 30) begin
        lane  = pick(0, 3);
        word  = pick(0, 15);
        value = draw();
        // lower thresholds half of the time, so that flags are set
        if (pick(0, 1) == 0) value = value & 32'h3F3F_3F3F;
        kinds.push_back(A_WRITE);
        addrs.push_back(threshold_addr(lane, word));
        datas.push_back(value);
      end else if (roll < 42) begin
        kinds.push_back(A_READ);
        addrs.push_back(threshold_addr(pick(0, 3), pick(0, 15)));
        datas.push_back(32'h0);
      end else if (roll < 62) begin
        kinds.push_back(A_READ);
        case (pick(0, 9))
          0: addrs.push_back(ID_ADDR);
          1: addrs.push_back(SUM_LEVEL);
          2: addrs.push_back(STATUS);
          3: addrs.push_back(FRAMING_ERRORS);
          4: addrs.push_back(LINE_ERRORS);
          5: addrs.push_back(HISTORY_MISSES);
          6: addrs.push_back(SUM_DROPS);
          7: addrs.push_back(ALIGN_ERRORS);
          8: addrs.push_back(CONTROL);
          default: addrs.push_back(OFFSET_BASE + 12'(4 * pick(0, 3)));
        endcase
        datas.push_back(32'h0);
      end else if (roll < 68) begin
        kinds.push_back(A_WRITE);
        case (pick(0, 5))
          0: addrs.push_back(FRAMING_ERRORS);
          1: addrs.push_back(HISTORY_MISSES);
          2: addrs.push_back(SUM_DROPS);
          3: addrs.push_back(SUM_POP);
          4: addrs.push_back(STATUS);
          default: addrs.push_back(CONTROL);
        endcase
        datas.push_back(addrs[$] == CONTROL ? 32'(pick(0, 3)) : draw());
      end else if (roll < 74) begin
        kinds.push_back(A_BAD);
        case (pick(0, 4))
          0: addrs.push_back(12'h008);
          1: addrs.push_back(12'h03C);
          2: addrs.push_back(12'h0A0);
          3: addrs.push_back(12'h104 + 12'(pick(1, 3)));
          default: addrs.push_back(threshold_addr(pick(0, 3), pick(0, 15)));
        endcase
        datas.push_back(draw());
      end else if (roll < 78) begin
        kinds.push_back(A_IDLE);
        addrs.push_back(ID_ADDR);
        datas.push_back(32'h0);
      end else begin
        kinds.push_back(A_READ);
        addrs.push_back(pick(0, 1) == 0 ? SUM_LEVEL : SUM_POP);
        datas.push_back(32'h0);
      end
    end

    u_ahb.acquire();
    repeat (pick(0, 7)) @(posedge hclk);
    u_ahb.clear_replies();
    foreach (kinds[i]) begin
      case (kinds[i])
        A_READ:  u_ahb.push_read(addrs[i]);
        A_WRITE: u_ahb.push_write(addrs[i], datas[i]);
        A_IDLE:  u_ahb.push(1'b1, IDLE, 1'b0, 3'd2, addrs[i], 32'h0);
        default: begin
          // a wrong size for a mapped address, or an unmapped one
          size = (addrs[i] & 12'hF03) == 12'h100 ? 3'(pick(0, 1)) : 3'd2;
          u_ahb.push(1'b1, NONSEQ, datas[i][0], size, addrs[i], datas[i]);
        end
      endcase
    end
    bus_run();
    u_ahb.release_bus();

    foreach (kinds[i]) begin
      case (kinds[i])
        A_READ: begin
          model_read(addrs[i], want, care);
          check_reply($sformatf("read of %s", register_name(addrs[i])), reply(i),
                      pixel_register(addrs[i]) ? want_okay(1, 100, want, care) : want_okay(0, 0, want, care));
        end
        A_WRITE: begin
          check_reply($sformatf("write of %s", register_name(addrs[i])), reply(i),
                      pixel_register(addrs[i]) ? want_okay(1, 100, 32'h0, 32'h0) : want_okay(0, 0, 32'h0, 32'h0));
          model_write(addrs[i], datas[i]);
        end
        A_IDLE: check_reply("IDLE transfer", reply(i), want_okay(0, 0, 32'h0, 32'h0));
        default: check_reply($sformatf("access to %s of size %0d", register_name(addrs[i]),
                                       (addrs[i] & 12'hF03) == 12'h100 ? 1 : 2), reply(i), want_error(1, -1));
      endcase
    end
  endtask

  task automatic plain_write(input logic [11:0] addr, input logic [31:0] value);
    u_ahb.acquire();
    u_ahb.clear_replies();
    u_ahb.push_write(addr, value);
    bus_run();
    u_ahb.release_bus();
    check_reply($sformatf("write of %s", register_name(addr)), reply(0), want_okay(1, 100, 32'h0, 32'h0));
    model_write(addr, value);
  endtask

  // PIXEL TRAFFIC
  int         plan_length;   // lines a sector in the current epoch
  logic [7:0] sector_value;

  task automatic next_line();
    bit mark;
    if (seq_idle) mark = pick(0, 1) == 0 || seq_lines >= 2;
    else if (seq_lines >= plan_length) mark = 1;
    else mark = pick(0, 99) == 0;
    if (mark) begin
      if (pick(0, 99) < 5) plan_length = pick(2, 8);
      sector_value = 8'(draw());
    end
    feed_line(mark, sector_value);
    if (pick(0, 3) == 0) feed_gap(pick(1, 4));
  endtask

  // lines short of the next mark
  task automatic plain_lines(input int lines);
    for (int i = 0; i < lines; i++) begin
      if (seq_idle ? seq_lines >= 2 : seq_lines + 1 >= plan_length) return;
      feed_line(1'b0, sector_value);
    end
  endtask

  task automatic traffic_phase(input int lines);
    repeat (lines) next_line();
  endtask

  // the current sector up to and including the mark that ends it
  task automatic finish_sector();
    if (!seq_idle) while (seq_lines < plan_length) feed_line(1'b0, sector_value);
    sector_value = 8'(draw());
    feed_line(1'b1, sector_value);
  endtask

  // RESETS
  function automatic string kind_text(input int kind);
    int d;
    if (kind == PIX) return "pix_rst_n alone";
    if (kind == HOST) return "hresetn alone";
    d = kind - 4;
    if (d == 0) return "both together";
    if (d == -1) return "both, pix_rst_n released 1 cycle before hresetn";
    if (d < 0) return $sformatf("both, pix_rst_n released %0d cycles before hresetn", -d);
    if (d == 1) return "both, pix_rst_n released 1 cycle after hresetn";
    return $sformatf("both, pix_rst_n released %0d cycles after hresetn", d);
  endfunction

  // Places the first assertion of the kind at first, each pulse RESET_NS long.
  function automatic void plan_resets(input int kind, input realtime first);
    int d;
    d = kind - 4;
    pix_pulse  = kind != HOST;
    host_pulse = kind != PIX;
    if (kind == PIX) begin
      pix_fall_at = first;
    end else if (kind == HOST) begin
      host_fall_at = first;
    end else if (d >= 0) begin
      host_fall_at = first;
      pix_fall_at  = first + d * HCLK_PERIOD;
    end else begin
      pix_fall_at  = first;
      host_fall_at = first - d * HCLK_PERIOD;
    end
    pix_rise_at  = pix_fall_at + RESET_NS;
    host_rise_at = host_fall_at + RESET_NS;
  endfunction

  // Every reset edge away from the clock edges, and the release in the
  // wanted third of the other clock's period.
  function automatic bit plan_fits(input int bin, input bit with_bin);
    real phase;
    if (pix_pulse && (edge_distance(pix_fall_at) < MARGIN || edge_distance(pix_rise_at) < MARGIN)) return 0;
    if (host_pulse && (edge_distance(host_fall_at) < MARGIN || edge_distance(host_rise_at) < MARGIN)) return 0;
    if (!with_bin) return 1;
    if (host_pulse) begin
      phase = pixel_phase(host_rise_at);
      return phase >= bin * pix_period / 3.0 && phase < (bin + 1) * pix_period / 3.0;
    end
    phase = hclk_edge(hclk_after(pix_rise_at)) - pix_rise_at;
    return phase >= bin * HCLK_PERIOD / 3.0 && phase < (bin + 1) * HCLK_PERIOD / 3.0;
  endfunction

  int release_bins [KINDS][4];   // releases placed in each third of the other clock's period, and outside

  task automatic choose_resets(input int kind, input realtime start, input real window, input int bin);
    for (int pass = 0; pass < 2; pass++)
      for (int i = 0; i < 400; i++) begin
        plan_resets(kind, start + MARGIN + (window - 2.0 * MARGIN) * unit());
        if (plan_fits(bin, pass == 0)) begin
          release_bins[kind][pass == 0 ? bin : 3]++;
          return;
        end
      end
    complain($sformatf("bench: no reset time found in the %0.2f ns from %0.3f ns", window, start));
  endtask

  task automatic pulse_pix();
    if (pix_fall_at < $realtime) complain("bench: pix_rst_n planned for a time that has passed");
    wait_until(pix_fall_at);
    pix_rst_n   = 1'b0;
    pix_fall_at = $realtime;
    pixel_reset_model();
    wait_until(pix_rise_at);
    pix_rst_n = 1'b1;
  endtask

  task automatic pulse_host();
    if (host_fall_at < $realtime) complain("bench: hresetn planned for a time that has passed");
    wait_until(host_fall_at);
    u_ahb.assert_reset();
    host_fall_at = $realtime;
    host_reset_model();
    write_side_rise = host_rise_at;
    wait_until(host_rise_at);
    u_ahb.hresetn = 1'b1;
  endtask

  task automatic pulse_resets();
    fork
      if (pix_pulse) pulse_pix();
      if (host_pulse) pulse_host();
    join
  endtask

  // FIRST ACCESSES AFTER THE RELEASE
  // One access at a chosen edge and five behind it, back to back: after
  // hresetn at Ek (k = 1 to 3, or d+5 with pix_rst_n), after pix_rst_n alone
  // at P-1 to P+3.
  localparam logic [11:0] FIRST_TARGETS [5] = '{ID_ADDR, THRESHOLD_BASE, SUM_LEVEL, SUM_HEAD, SUM_POP};
  localparam logic [11:0] FIRST_TAIL [5]    = '{SUM_LEVEL, THRESHOLD_BASE, SUM_HEAD, ID_ADDR, SUM_POP};

  string first_text;
  int    first_edges [KINDS][12];   // first accesses placed, by release kind and edge (E1 or P-1 as 0)

  function automatic string edge_name(input int x, input int e1, input int p);
    if (host_pulse) return $sformatf("E%0d", x - e1 + 1);
    if (x < p) return $sformatf("P-%0d", p - x);
    return $sformatf("P+%0d", x - p);
  endfunction

  task automatic first_accesses(input int kind, input int rotation, input int lane);
    logic [11:0] addrs [$];
    int          idles;
    int          e1;
    int          p;
    int          start;
    int          kcount;
    int          offset;
    logic [11:0] threshold;
    want_t       want;
    bit          handshaked;

    threshold = threshold_addr(lane, pick(0, 15));
    addrs.push_back(FIRST_TARGETS[rotation % 5] == THRESHOLD_BASE ? threshold : FIRST_TARGETS[rotation % 5]);
    foreach (FIRST_TAIL[i]) addrs.push_back(FIRST_TAIL[i] == THRESHOLD_BASE ? threshold : FIRST_TAIL[i]);

    idles = 0;
    if (host_pulse) begin
      e1     = hclk_after(host_rise_at);
      kcount = kind == HOST || kind == 2 ? 3 : kind + 1;
      offset = 1 + (rotation / 5) % kcount;
      idles  = offset - 1;
      wait_hclk_edge(e1 - 1);
      first_text = $sformatf("%s at E%0d", register_name(addrs[0]), offset);
    end else begin
      p      = hclk_after(pix_rise_at);
      offset = (rotation / 5) % 5 - 1;
      wait_hclk_edge(p + offset - 1);
      first_text = {register_name(addrs[0]), " at ", edge_name(p + offset, 0, p)};
    end

    u_ahb.acquire();
    u_ahb.clear_replies();
    repeat (idles) u_ahb.push(1'b0, IDLE, 1'b0, 3'd2, ID_ADDR, 32'h0);
    foreach (addrs[i]) u_ahb.push_read(addrs[i]);
    bus_run();
    u_ahb.release_bus();

    for (int i = 0; i < idles; i++) check_reply("idle cycle after the release", reply(i), want_okay(0, 0, 32'h0, 32'h0));
    start = reply_edge(idles);
    if (host_pulse && start != e1 + idles || !host_pulse && start != p + offset)
      first_text = {first_text, ", taken at ", edge_name(start, e1, p)};
    // The wait states are those of an undisturbed access only ahead of the
    // first pixel-domain access that is answered.
    handshaked = 0;
    foreach (addrs[i]) begin
      want = after_reset(addrs[i], reply_edge(idles + i), 0);
      if (handshaked && pixel_register(addrs[i]) && want.kind == WANT_OKAY) want.waits_high = 100;
      check_reply($sformatf("%s after %s, address phase ending at %s", register_name(addrs[i]), kind_text(kind),
                            edge_name(reply_edge(idles + i), e1, p)), reply(idles + i), want);
      if (pixel_register(addrs[i]) && u_ahb.reply_resp[idles + i] === 1'b0) handshaked = 1;
    end
    offset = host_pulse ? start - e1 + 1 : start - p + 1;
    if (offset >= 0 && offset < 12) first_edges[kind][offset]++;
  endtask

  // REGISTERS AFTER THE RELEASE
  int pipelined_reads;          // pixel-domain reads right behind another
  int pipelined_waits [2] = '{1000, 0};

  task automatic check_registers(input bit all_thresholds, input int lane, input logic [11:0] cut,
                                 input logic [31:0] allowed [$], input string what);
    logic [11:0] addrs [$];
    logic [31:0] want;
    logic [31:0] care;
    logic [31:0] got;
    int          ready;
    bit          found;
    string       values;

    ready = 0;
    if (host_pulse) ready = hclk_after(host_rise_at) + 1;
    if (pix_pulse && hclk_after(pix_rise_at) + 3 > ready) ready = hclk_after(pix_rise_at) + 3;
    wait_hclk_edge(ready - 1);

    foreach (CHECKED[i]) addrs.push_back(CHECKED[i]);
    for (int l = 0; l < 4; l++)
      if (all_thresholds || l == lane)
        for (int w = 0; w < 16; w++) addrs.push_back(threshold_addr(l, w));

    u_ahb.acquire();
    u_ahb.clear_replies();
    foreach (addrs[i]) u_ahb.push_read(addrs[i]);
    bus_run();
    u_ahb.release_bus();

    foreach (addrs[i]) begin
      if (addrs[i] != cut) begin
        model_read(addrs[i], want, care);
        check_reply($sformatf("%s: %s", what, register_name(addrs[i])), reply(i),
                    pixel_register(addrs[i]) ? want_okay(1, 100, want, care) : want_okay(0, 0, want, care));
        if (i > 0 && pixel_register(addrs[i]) && pixel_register(addrs[i - 1])) begin
          if (u_ahb.reply_waits[i] < pipelined_waits[0]) pipelined_waits[0] = u_ahb.reply_waits[i];
          if (u_ahb.reply_waits[i] > pipelined_waits[1]) pipelined_waits[1] = u_ahb.reply_waits[i];
          pipelined_reads++;
        end
        continue;
      end
      accesses_checked++;
      got    = u_ahb.reply_rdata[i];
      found  = 0;
      values = "";
      foreach (allowed[v]) begin
        if (got === allowed[v]) found = 1;
        if (v != 0) values = {values, " or "};
        values = {values, $sformatf("%h", allowed[v])};
      end
      if (u_ahb.reply_lost[i] || u_ahb.reply_resp[i] !== 1'b0) begin
        complain($sformatf("%s: %s read %s", what, register_name(cut), reply_text(reply(i))));
      end else begin
        if (!found) complain($sformatf("%s: %s reads %h, expected %s", what, register_name(cut), got, values));
        set_threshold((cut - THRESHOLD_BASE) / 'h40, ((cut - THRESHOLD_BASE) % 'h40) / 4, got);
      end
    end
  endtask

  // THE TRANSFER UNDER THE RESET
  // Its reply is saved before the first accesses reuse the master's records.
  reply_t disturbed;
  string  disturbed_text;

  // address phase ending at edge a
  task automatic disturbed_transfer(input int a, input bit write, input logic [11:0] addr, input logic [31:0] value);
    wait_hclk_edge(a - 1);
    u_ahb.clear_replies();
    if (write) u_ahb.push_write(addr, value);
    else u_ahb.push_read(addr);
    bus_run();
    disturbed      = reply(0);
    disturbed_text = reply_text(disturbed);
    u_ahb.release_bus();
  endtask

  // ACCESS CASE
  // A threshold read or write, first undisturbed to measure its wait states
  // W, then again at the same pixel phase with the reset in cycle c of it.
  // Cycle 0 is the address phase and cycle c the c-th of the data phase.

  // Keeps the handshake's crossings away from the other clock's edges, so
  // that the repeat at a phase within PHASE_MATCH has the same W. The request
  // rises at the end of data-phase cycle 2, is taken two pixel edges after
  // the first that samples it, and the acknowledge rises after the take.
  function automatic bit quiet_phase(input int a0, input int take_to_ack);
    realtime request;
    realtime ack;
    int      p1;
    for (int r = 1; r <= 3; r++) begin
      request = hclk_edge(a0 + r);
      p1 = pix_after(request);
      if (pix_edge(p1) - request < PHASE_MARGIN || request - pix_edge(p1 - 1) < PHASE_MARGIN) return 0;
    end
    p1 = pix_after(hclk_edge(a0 + 2));
    for (int j = -2; j <= 2; j++) begin
      ack = pix_edge(p1 + 2 + take_to_ack + j);
      if (clock_distance(ack, hclk_origin, HCLK_PERIOD) < PHASE_MARGIN) return 0;
    end
    return 1;
  endfunction

  function automatic int quiet_edge(input int from, input int take_to_ack);
    for (int n = from; n < from + 400; n++) if (quiet_phase(n, take_to_ack)) return n;
    complain("bench: no quiet phase for an access");
    return from;
  endfunction

  function automatic int same_phase_edge(input int a0, input int from);
    real target;
    real gap;
    target = pixel_phase(hclk_edge(a0));
    for (int n = from; n < from + 4000; n++) begin
      gap = pixel_phase(hclk_edge(n)) - target;
      if (gap < PHASE_MATCH && gap > -PHASE_MATCH) return n;
    end
    complain("bench: the pixel phase of the undisturbed access never came back");
    return from;
  endfunction

  task automatic access_case(input bit write, input int cycle, input int kind, input int rotation, input int index,
                             output string text);
    int          lane;
    int          word;
    logic [11:0] addr;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] allowed [$];
    int          a0;
    int          a1;
    int          w;
    int          low;
    int          high;
    int          end_edge;
    want_t       expected;
    bit          pix_first;
    int          gap;

    lane = pick(0, 3);
    word = pick(0, 15);
    addr = threshold_addr(lane, word);
    if (threshold_word(lane, word) == 32'hFFFF_FFFF) plain_write(addr, draw() & 32'h7F7F_7F7F);

    // undisturbed
    u_ahb.acquire();
    if (kind == HOST && !write) plain_lines(3);
    a0 = quiet_edge(hclk_now() + 2, write ? 15 : 3);
    wait_hclk_edge(a0 - 1);
    u_ahb.clear_replies();
    old_value = threshold_word(lane, word);
    new_value = old_value ^ (draw() | 32'h0000_0100);
    if (write) u_ahb.push_write(addr, new_value);
    else u_ahb.push_read(addr);
    bus_run();
    low  = write ? threshold_write_waits_low() : read_waits_low();
    high = write ? threshold_write_waits_high() : low + 1;
    check_reply($sformatf("undisturbed %s of %s", write ? "write" : "read", register_name(addr)), reply(0),
                write ? want_okay(low, high, 32'h0, 32'h0) : want_okay(low, high, old_value, 32'hFFFF_FFFF));
    w = u_ahb.reply_waits[0];
    if (write) begin
      model_write(addr, new_value);
      old_value = new_value;
      new_value = old_value ^ (draw() | 32'h0001_0000);
    end

    // reset in cycle c
    if (kind == HOST && !write) drain();
    a1 = same_phase_edge(a0, hclk_now() + 3);
    choose_resets(kind, hclk_edge(a1 + cycle - 1), HCLK_PERIOD, (index + seed) % 3);
    if (kind == HOST && !write) begin
      gap = $rtoi((hclk_edge(a1) - $realtime) / pix_period) - pick(8, 16);
      feed_gap(gap > 0 ? gap : 0);
      plain_lines(6);
    end
    fork
      disturbed_transfer(a1, write, addr, new_value);
      pulse_resets();
      first_accesses(kind, rotation, (lane + 1) % 4);
    join

    drain();

    // pix_rst_n before cycle W refuses the access two cycles after pix_alive
    // samples it, and from cycle W on the access ends as it would have.
    // hresetn loses a reply that has not ended when it asserts.
    pix_first = pix_pulse && (!host_pulse || pix_fall_at < host_fall_at);
    if (pix_first && cycle <= w - 1) begin
      end_edge = a1 + cycle + 3;
      expected = want_error(cycle + 2, end_edge);
    end else begin
      end_edge = a1 + w + 1;
      expected = write ? want_okay(w, w, 32'h0, 32'h0) : want_okay(w, w, old_value, 32'hFFFF_FFFF);
    end
    if (host_pulse && host_fall_at < hclk_edge(end_edge)) expected = want_lost();
    text = $sformatf("%s of %s (W=%0d), %s in cycle %0d", write ? "write" : "read", register_name(addr), w,
                     kind_text(kind), cycle);
    check_reply(text, disturbed, expected);

    // hresetn: a cut write takes effect whole or not at all, not before the
    // request rises, and surely from cycle W on
    if (write && kind == HOST) begin
      if (cycle <= 2 || cycle < w) allowed.push_back(old_value);
      if (cycle >= 3) allowed.push_back(new_value);
      check_registers(0, lane, addr, allowed, text);
      disturbed_text = {disturbed_text, threshold_word(lane, word) == new_value ? ", new value kept"
                                                                                : ", old value kept"};
    end else begin
      check_registers(pix_pulse, lane, 12'hFFF, allowed, text);
    end
    text = {text, ": ", disturbed_text, ", then ", first_text};
  endtask

  // PUSH CASE
  // The four summaries of a sector are offered one a clock, lane L in the
  // clock that ends at m+3+L, m being the edge on which the mark leaves the
  // east ports. The reset asserts in the clock ending at m+3+k.
  task automatic push_case(input int k, input int kind, input int rotation, input int index, output string text);
    logic [31:0] want;
    logic [31:0] care;
    int          level;
    int          drops_before;
    int          drops;
    int          mark_edge;
    int          sector;
    logic [31:0] allowed [$];

    if (east_sector < 0) begin
      finish_sector();
      settle();
    end

    u_ahb.acquire();
    u_ahb.clear_replies();
    u_ahb.push_read(SUM_LEVEL);
    u_ahb.push_read(SUM_DROPS);
    bus_run();
    u_ahb.release_bus();
    model_read(SUM_LEVEL, want, care);
    check_reply("SUM_LEVEL ahead of a push", reply(0), want_okay(0, 0, want, care));
    model_read(SUM_DROPS, want, care);
    check_reply("SUM_DROPS ahead of a push", reply(1), want_okay(1, 100, want, care));
    level  = fifo.size();
    drops_before = count_drops;

    finish_sector();
    drain();
    mark_edge = last_mark_edge;
    sector    = (east_sector + 32767) % 32768;
    choose_resets(kind, pix_edge(mark_edge + 15 + k), pix_period, (index + seed) % 3);
    fork
      pulse_resets();
      first_accesses(kind, rotation, pick(0, 3));
    join

    // hresetn alone: lanes offered after the assertion are dropped, and those
    // before it only if the FIFO was full
    text = $sformatf("push of sector %0d with %0d entries waiting, %s in the clock ending at m+%0d",
                     sector, level, kind_text(kind), 3 + k);
    if (kind == HOST) begin
      drops = 0;
      for (int lane = 0; lane < 4; lane++) if (lane >= k || lane >= 16 - level) drops++;
      if (count_drops != saturate(drops_before + drops, 65535))
        complain($sformatf("bench: %s: the offer model counts %0d drops, the rule %0d", text, count_drops - drops_before,
                           drops));
      text = {text, $sformatf(", SUM_DROPS up by %0d", drops)};
    end
    check_registers(pix_pulse, pick(0, 3), 12'hFFF, allowed, text);
    text = {text, ", then ", first_text};
  endtask

  // Brings a summary with a flag to the head of the FIFO, so that a pop that
  // returns it differs from one that finds the FIFO empty. Threshold word 0
  // of one lane is set to 0, and whole sectors are fed until the epoch arms.
  task automatic flagged_head();
    logic [31:0] want;
    logic [31:0] care;
    int          lane;
    lane = pick(0, 3);
    if (threshold_word(lane, 0) != 32'h0) plain_write(threshold_addr(lane, 0), 32'h0);
    for (int round = 0; round < 40; round++) begin
      while (fifo.size() != 0 && fifo[0].pop == 32'h0) begin
        u_ahb.acquire();
        u_ahb.clear_replies();
        u_ahb.push_read(SUM_POP);
        bus_run();
        u_ahb.release_bus();
        model_read(SUM_POP, want, care);
        check_reply("SUM_POP ahead of a pop", reply(0), want_okay(0, 0, want, care));
      end
      if (fifo.size() != 0) return;
      finish_sector();
      settle();
    end
    complain("bench: no summary with a flag after 40 sectors");
  endtask

  // POP CASE
  // A SUM_POP of a waiting summary, with its address phase ending at edge a
  // and the reset in cycle c: the cycle before the address phase (-1), the
  // address phase (0), the data phase (1) and the cycles in which the read
  // pointer crosses back to the write side.
  task automatic pop_case(input int c, input int kind, input int rotation, input int index, output string text);
    entry_t      entry;
    int          a;
    int          end_edge;
    want_t       expected;
    bit          pix_first;
    logic [31:0] allowed [$];

    flagged_head();
    entry = fifo[0];

    u_ahb.acquire();
    a = hclk_now() + 3 + pick(0, 7);
    choose_resets(kind, hclk_edge(a + c - 1), HCLK_PERIOD, (index + seed) % 3);
    if (kind == HOST) begin
      feed_gap(pick(0, 20));
      plain_lines(5);
    end
    fork
      disturbed_transfer(a, 0, SUM_POP, 32'h0);
      pulse_resets();
      first_accesses(kind, rotation, pick(0, 3));
    join

    drain();

    // pix_rst_n reaches fifo_alive at the first hclk edge after it asserts
    pix_first = pix_pulse && (!host_pulse || pix_fall_at < host_fall_at);
    end_edge  = a + 1;
    if (pix_first && c == -1) begin
      end_edge = a + 2;
      expected = want_error(1, end_edge);
    end else if (pix_first && c == 0) begin
      expected = want_okay(0, 0, 32'h0, 32'hFFFF_FFFF);
    end else if (pix_first && c == 1) begin
      expected = want_okay(0, 0, 32'h0, 32'h0);
    end else begin
      expected = want_okay(0, 0, entry.pop, 32'hFFFF_FFFF);
    end
    if (host_pulse && host_fall_at < hclk_edge(end_edge)) expected = want_lost();
    text = $sformatf("SUM_POP of %h, %s in cycle %0d", entry.pop, kind_text(kind), c);
    check_reply(text, disturbed, expected);
    check_registers(pix_pulse, pick(0, 3), 12'hFFF, allowed, text);
    text = {text, ": ", disturbed_text, ", then ", first_text};
  endtask

  // CASES
  task automatic run_case(input int transfer, input int cycle, input int kind, input int rotation, input int index);
    string text;
    traffic_phase(pick(0, 30));
    settle();
    bus_phase(pick(1, 5), pick(0, 3) == 0 ? 16 : pick(0, 3));
    case (transfer)
      T_READ:  access_case(0, cycle, kind, rotation, index, text);
      T_WRITE: access_case(1, cycle, kind, rotation, index, text);
      T_PUSH:  push_case(cycle, kind, rotation, index, text);
      default: pop_case(cycle, kind, rotation, index, text);
    endcase
    cases_run++;
    $display("case %0d: %s", index, text);
  endtask

  task automatic run_cases();
    int rotation [KINDS];
    int index;
    int first;
    int last;
    foreach (rotation[i]) rotation[i] = 3 * seed;
    index = 0;
    for (int transfer = T_READ; transfer <= T_POP; transfer++) begin
      first = transfer == T_PUSH ? PUSH_FIRST : transfer == T_POP ? POP_FIRST : 0;
      last  = transfer == T_READ ? READ_CYCLES - 1 : transfer == T_WRITE ? WRITE_CYCLES - 1
            : transfer == T_PUSH ? PUSH_LAST : POP_LAST;
      for (int cycle = first; cycle <= last; cycle++)
        for (int kind = 0; kind < KINDS; kind++) begin
          run_case(transfer, cycle, kind, rotation[kind], index);
          rotation[kind]++;
          index++;
        end
    end
  endtask

  // POWER-UP
  // Both resets fall together at POWER_FALL and rise exactly RESET_NS later.
  // The synchronizers' second stages are set to 1 before that, so that the
  // fall reaches every reset net as an edge: a net that starts at 0 would
  // never clear the flops behind a closed clock gate in the simulator, where
  // the silicon clears them by level.
  localparam real POWER_FALL = 0.002;

  task automatic power_up();
    logic [31:0] none [$];
    plan_resets(4, POWER_FALL);
    fork
      pulse_resets();
      begin
        wait_until(POWER_FALL + EPS);
        watch_results = 1;
        watch_bus     = 1;
      end
      first_accesses(4, 6 * (seed - 1) + (pix_period < 8.0 ? 3 : 0), pick(0, 3));
    join
    $display("power-up: first accesses from %s", first_text);
    check_registers(1, 0, 12'hFFF, none, "after power-up");
    for (int round = 0; round < 8; round++) begin
      traffic_phase(pick(6, 14));
      settle();
      bus_phase(pick(2, 6), pick(0, 4));
    end
    $display("power-up: traffic after the release, %0d summaries waiting, SUM_DROPS %0d, FRAMING_ERRORS %0d, HISTORY_MISSES %0d",
             fifo.size(), count_drops, count_framing, count_miss);
  endtask

  function automatic void report_coverage();
    string line;
    for (int kind = 0; kind < KINDS; kind++) begin
      line = "";
      for (int x = 0; x < 12; x++)
        if (first_edges[kind][x] != 0)
          line = {line, $sformatf(" %s %0d", kind == PIX ? (x == 0 ? "P-1" : $sformatf("P+%0d", x - 1))
                                                       : $sformatf("E%0d", x), first_edges[kind][x])};
      $display("first accesses after %s:%s", kind_text(kind), line);
    end
    for (int kind = 0; kind < KINDS; kind++)
      $display("releases after %s in each third of the %s period: %0d %0d %0d, elsewhere %0d", kind_text(kind),
               kind == PIX ? "hclk" : "pixel", release_bins[kind][0], release_bins[kind][1], release_bins[kind][2],
               release_bins[kind][3]);
    $display("pixel-domain reads right behind another: %0d, wait states %0d to %0d", pipelined_reads,
             pipelined_waits[0], pipelined_waits[1]);
    $display("hclk edges with hresetn low: hreadyout 1 hresp 0 at %0d, hreadyout 0 at %0d, hresp 1 at %0d",
             outputs_in_reset[2], outputs_in_reset[0] + outputs_in_reset[1], outputs_in_reset[1] + outputs_in_reset[3]);
    $display("results compared %0d (%0d of them while hresetn was low), flagged bytes %0d, summaries read %0d",
             results_checked, results_in_host_reset, flags_seen, summaries_read);
  endfunction

  // MAIN
  initial begin
    real   release_phase;
    bit    placed;

    errors           = 0;
    cases_run        = 0;
    accesses_checked = 0;
    watch_results    = 0;
    watch_bus        = 0;
    bus_running      = 0;
    plan_length      = 4;
    sector_value     = 8'h80;
    write_side_fall  = 1.0e15;
    write_side_rise  = -1000.0;
    pix_pulse        = 0;
    host_pulse       = 0;
    last_mark_edge   = 0;
    pixel_reset_model();

    pix_period = 8.47;
    if ($value$plusargs("period_ns=%f", pix_period)) ;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) ;
    part = "all";
    if ($value$plusargs("part=%s", part)) ;
    rng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0DCD);
    if (rng_state == 0) rng_state = 1;
    repeat (8) void'(draw());

    // clock phases, with the power-up release away from both clocks' edges
    placed = 0;
    for (int i = 0; i < 2000 && !placed; i++) begin
      hclk_origin = $rtoi(500.0 + 9000.0 * unit()) / 1000.0;
      pix_origin  = $rtoi(500.0 + (pix_period - 0.5) * 1000.0 * unit()) / 1000.0;
      release_phase = pixel_phase(POWER_FALL + RESET_NS);
      placed = edge_distance(POWER_FALL + RESET_NS) >= MARGIN
               && release_phase >= (seed % 3) * pix_period / 3.0 && release_phase < (seed % 3 + 1) * pix_period / 3.0;
    end
    $display("seed %0d, pixel clock %0.3f ns from %0.3f ns, hclk from %0.3f ns, part %s", seed, pix_period,
             pix_origin, hclk_origin, part);
    fork
      begin
        pix_clk = 1'b0;
        #(pix_origin);
        forever begin
          pix_clk = 1'b1;
          #(pix_period / 2.0);
          pix_clk = 1'b0;
          #(pix_period / 2.0);
        end
      end
      begin
        hclk = 1'b0;
        #(hclk_origin);
        forever begin
          hclk = 1'b1;
          #(HCLK_PERIOD / 2.0);
          hclk = 1'b0;
          #(HCLK_PERIOD / 2.0);
        end
      end
    join_none

    pix_rst_n  = 1'b1;
    pix_valid  = 1'b0;
    pix_line   = 1'b0;
    pix_sector = 1'b0;
    foreach (pix_data[i]) pix_data[i] = '0;
    force dut.u_pix_reset_west.second_stage = 1'b1;
    force dut.u_pix_reset_north.second_stage = 1'b1;
    force dut.u_pix_reset_east.second_stage = 1'b1;
    force dut.u_lane0_reset.second_stage = 1'b1;
    force dut.u_lane1_reset.second_stage = 1'b1;
    force dut.u_lane2_reset.second_stage = 1'b1;
    force dut.u_lane3_reset.second_stage = 1'b1;
    force dut.u_host_reset_pix.second_stage = 1'b1;
    force dut.u_pix_ready.second_stage = 1'b1;
    force dut.u_summary_fifo.u_read_reset.second_stage = 1'b1;
    #0.0005;
    $display("power-up state: FIFO write pointer %0d, read pointer %0d, slave state %0d, FRAMING_ERRORS %0d, SUM_DROPS %0d, current memory %0d, sector count %0d",
             dut.u_summary_fifo.write_binary, dut.u_summary_fifo.read_binary, dut.u_ahb_slave.state,
             dut.u_pix_regs.framing_count, dut.u_pix_regs.drop_count, dut.u_sequencer.memory, dut.u_summary.sector);
    #0.0005;
    u_ahb.hresetn = 1'b1;
    release dut.u_pix_reset_west.second_stage;
    release dut.u_pix_reset_north.second_stage;
    release dut.u_pix_reset_east.second_stage;
    release dut.u_lane0_reset.second_stage;
    release dut.u_lane1_reset.second_stage;
    release dut.u_lane2_reset.second_stage;
    release dut.u_lane3_reset.second_stage;
    release dut.u_host_reset_pix.second_stage;
    release dut.u_pix_ready.second_stage;
    release dut.u_summary_fifo.u_read_reset.second_stage;

    power_up();
    if (part != "powerup") run_cases();
    settle();
    report_coverage();
    finish_run();
  end

  initial begin
    #20000000.0;
    complain("watchdog: the run did not end within 20 ms");
    finish_run();
  end

endmodule
