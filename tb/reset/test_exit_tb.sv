`timescale 1ns/1ps

`include "arc_ahb_master.sv"
`include "arc_case_player.sv"

module test_exit_tb;

  // Generated beside the run from the netlists and chain files: FLOPS, CHAINS, LONGEST, and flop_q and
  // flop_reset_b, the Q and RESET_B pins of every scan flop in chain order.
  `include "flops.svh"

  localparam real SHIFT_PERIOD = 40.0;
  localparam real HCLK_PERIOD  = 10.0;
  localparam real RESET_HOLD   = 40.0;     // resets held after test_mode falls, the minimum
  localparam int  HANG_CYCLES  = 500;      // the slowest access ends after 20 wait states
  localparam int  LEVEL_GAP    = 100;      // hclk cycles between the two level reads without resets
  localparam int  HANG_LEVEL   = 27;       // write and read pointers as loaded
  localparam int  SHOWN        = 20;

  localparam logic [11:0] ID_ADDR        = 12'h000;
  localparam logic [11:0] SUM_LEVEL      = 12'h004;
  localparam logic [11:0] SUM_HEAD       = 12'h010;
  localparam logic [11:0] SUM_POP        = 12'h014;
  localparam logic [11:0] STATUS         = 12'h024;
  localparam logic [11:0] FRAMING_ERRORS = 12'h028;
  localparam logic [11:0] LINE_ERRORS    = 12'h02C;
  localparam logic [11:0] HISTORY_MISSES = 12'h030;
  localparam logic [11:0] SUM_DROPS      = 12'h034;
  localparam logic [11:0] ALIGN_ERRORS   = 12'h038;
  localparam logic [11:0] OFFSET_BASE    = 12'h040;
  localparam logic [11:0] THRESHOLD_BASE = 12'h100;
  localparam logic [31:0] ID_VALUE       = 32'h4D41_5243;
  localparam logic [31:0] STATUS_MASK    = 32'h0000_37FF;
  localparam logic [31:0] COUNT_MASK     = 32'h0000_FFFF;

  // CLOCKS
  // Both clocks follow the shift clock in shift mode, then run free at their own periods.
  real  pix_period;
  logic pix_clk;
  logic hclk;
  bit   functional;

  initial begin
    pix_clk = 1'b0;
    hclk    = 1'b0;
    pix_period = 7.69;
    if ($value$plusargs("period_ns=%f", pix_period)) ;
    wait (functional);
    fork
      forever begin
        #(pix_period / 2.0) pix_clk = 1'b1;
        #(pix_period / 2.0) pix_clk = 1'b0;
      end
      begin
        #3.3;
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
      end
    join
  end

  // DESIGN
  logic        bench_rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [23:0] scan_in;
  wire  [23:0] scan_out;
  wire  [63:0] pix_data [4];
  wire         pix_valid;
  wire         pix_line;
  wire         pix_sector;
  wire  [63:0] res_data [4];
  wire         res_valid;
  wire         res_line;
  wire         res_sector;
  wire         hresetn;
  wire         hsel;
  wire  [11:0] haddr;
  wire  [1:0]  htrans;
  wire         hwrite;
  wire  [2:0]  hsize;
  wire  [31:0] hwdata;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;

  mekong_arc dut (
    .pix_clk    (pix_clk),
    .pix_rst_n  (bench_rst_n),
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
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

  arc_case_player u_case (
    .pix_clk    (pix_clk),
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
    .res_sector (res_sector)
  );

  // ERRORS
  int    errors;
  string run;

  function automatic void complain(input string text);
    errors++;
    $display("ERROR %0t: %s", $realtime, text);
  endfunction

  task automatic finish_run(input string summary);
    int total;
    total = errors + u_ahb.errors + u_case.errors;
    if (total == 0) begin
      $display("EXIT PASS %s: %s", run, summary);
    end else begin
      $display("EXIT FAIL %s: %0d errors", run, total);
      $error("run %s failed", run);
    end
    $finish;
  endtask

  // LOADED STATE
  logic [1:0]  state [FLOPS];     // [1] takes no reset, [0] the bit loaded into Q
  logic [23:0] shift [LONGEST];   // scan_in of each shift cycle
  string       names [FLOPS];     // register bits
  string       cells [FLOPS];     // their flops' instances

  task automatic read_state();
    int fd;
    string line;
    foreach (state[i]) state[i] = 2'bxx;
    foreach (shift[i]) shift[i] = 'x;
    $readmemb("state.mem", state);
    $readmemh("shift.mem", shift);
    fd = $fopen("flops.txt", "r");
    if (fd == 0) begin
      complain("cannot open flops.txt");
      return;
    end
    for (int i = 0; i < FLOPS; i++) begin
      if ($fgets(line, fd) == 0) begin
        complain($sformatf("flops.txt ends at line %0d of %0d", i, FLOPS));
        break;
      end
      for (int c = 0; c < line.len(); c++) begin
        if (line[c] != " ") continue;
        names[i] = line.substr(0, c - 1);
        cells[i] = line.substr(c + 1, line.len() - 2);
        break;
      end
    end
    $fclose(fd);
    if ($isunknown(state[FLOPS - 1]) || $isunknown(shift[LONGEST - 1])) complain("state.mem or shift.mem is short");
  endtask

  // The bit driven in cycle i enters every chain at the rising edge that ends the cycle.
  task automatic shift_state();
    for (int i = 0; i < LONGEST; i++) begin
      scan_in = shift[i];
      #(SHIFT_PERIOD / 2.0);
      pix_clk = 1'b1;
      hclk    = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      pix_clk = 1'b0;
      hclk    = 1'b0;
    end
    scan_in = '0;
  endtask

  task automatic check_loaded();
    int wrong;
    wrong = 0;
    for (int i = 0; i < FLOPS; i++) begin
      if (flop_q[i] === state[i][0]) continue;
      wrong++;
      if (wrong <= SHOWN)
        complain($sformatf("loaded state: %s: Q %b, %b shifted in (flop %s)", names[i], flop_q[i], state[i][0], cells[i]));
    end
    if (wrong != 0) complain($sformatf("loaded state: %0d of %0d flops differ", wrong, FLOPS));
    else $display("loaded %0d flops through %0d chains in %0d shift cycles", FLOPS, CHAINS, LONGEST);
  endtask

  // Every flop with a reset must have RESET_B low and Q at 0 while both resets are held, and every flop
  // without one must keep the bit that was loaded.
  task automatic check_reset_values();
    int wrong;
    int kept;
    wrong = 0;
    kept  = 0;
    for (int i = 0; i < FLOPS; i++) begin
      if (state[i][1]) begin
        kept++;
        if (flop_q[i] === state[i][0] && flop_reset_b[i] === 1'b1) continue;
        wrong++;
        if (wrong <= SHOWN)
          complain($sformatf("%s takes no reset: Q %b and RESET_B %b with both resets held, the loaded %b and 1 expected (flop %s)",
                             names[i], flop_q[i], flop_reset_b[i], state[i][0], cells[i]));
      end else begin
        if (flop_q[i] === 1'b0 && flop_reset_b[i] === 1'b0) continue;
        wrong++;
        if (wrong <= SHOWN)
          complain($sformatf("%s: Q %b and RESET_B %b with both resets held, 0 and 0 expected (flop %s)", names[i],
                             flop_q[i], flop_reset_b[i], cells[i]));
      end
    end
    if (wrong != 0) complain($sformatf("%0d of %0d flops not at their reset values", wrong, FLOPS));
    else $display("registers at reset %0.1f ns after test_mode fell: %0d flops cleared, %0d without reset kept their bits",
                  RESET_HOLD, FLOPS - kept, kept);
  endtask

  // BUS
  task automatic read_one(input logic [11:0] addr, output logic [31:0] word, output logic resp, output int waits);
    u_ahb.clear_replies();
    u_ahb.push_read(addr);
    u_ahb.run();
    word  = u_ahb.reply_rdata[0];
    resp  = u_ahb.reply_resp[0];
    waits = u_ahb.reply_waits[0];
  endtask

  // A read that must answer OKAY with want under care, and with no wait state for an hclk register.
  task automatic expect_read(input string what, input logic [11:0] addr, input logic [31:0] want,
                             input logic [31:0] care, input bit zero_wait);
    logic [31:0] word;
    logic        resp;
    int          waits;
    read_one(addr, word, resp, waits);
    if (resp !== 1'b0 || (zero_wait && waits != 0))
      complain($sformatf("%s: response %b after %0d wait states, OKAY%s expected", what, resp, waits,
                         zero_wait ? " with no wait state" : ""));
    else if (((word ^ want) & care) !== 32'h0)
      complain($sformatf("%s reads %h, expected %h under mask %h", what, word, want, care));
  endtask

  function automatic logic [11:0] threshold_addr(input int index);
    return THRESHOLD_BASE + 12'((index / 16) * 'h40 + (index % 16) * 4);
  endfunction

  task automatic check_thresholds(input string when, input bit reset_values);
    logic [31:0] want;
    u_ahb.clear_replies();
    for (int i = 0; i < 64; i++) u_ahb.push_read(threshold_addr(i));
    u_ahb.run();
    for (int i = 0; i < 64; i++) begin
      want = reset_values ? 32'hFFFF_FFFF : u_case.threshold(i);
      if (u_ahb.reply_resp[i] !== 1'b0 || u_ahb.reply_rdata[i] !== want)
        complain($sformatf("%s: THRESHOLD_%0d_%0d reads %h with response %b, expected %h", when, i / 16, i % 16,
                           u_ahb.reply_rdata[i], u_ahb.reply_resp[i], want));
    end
  endtask

  task automatic write_thresholds();
    int count;
    u_ahb.clear_replies();
    count = 0;
    for (int i = 0; i < 64; i++) begin
      if (u_case.threshold(i) === 32'hFFFF_FFFF) continue;
      u_ahb.push_write(threshold_addr(i), u_case.threshold(i));
      count++;
    end
    u_ahb.run();
    for (int i = 0; i < count; i++)
      if (u_ahb.reply_resp[i] !== 1'b0) complain($sformatf("threshold write %0d: response %b", i, u_ahb.reply_resp[i]));
  endtask

  // Reads every summary in order while the case plays, as SUM_LEVEL counts them.
  bit play_over;
  int taken;

  task automatic read_summaries();
    logic [31:0] level;
    logic        resp;
    int          waits;
    int          pairs;
    int          idle_polls;
    taken      = 0;
    idle_polls = 0;
    while (taken < u_case.n_sum && idle_polls < 20) begin
      read_one(SUM_LEVEL, level, resp, waits);
      if (resp !== 1'b0 || waits != 0) complain($sformatf("SUM_LEVEL during play: response %b after %0d waits", resp, waits));
      pairs = $isunknown(level) ? 0 : int'(level[4:0]);
      if (pairs > 16) complain($sformatf("SUM_LEVEL reads %0d during play", pairs));
      if (pairs > u_case.n_sum - taken) pairs = u_case.n_sum - taken;
      if (pairs == 0) begin
        if (play_over) idle_polls++;
        repeat (2) @(posedge hclk);
        continue;
      end
      u_ahb.clear_replies();
      for (int i = 0; i < pairs; i++) begin
        u_ahb.push_read(SUM_HEAD);
        u_ahb.push_read(SUM_POP);
      end
      u_ahb.run();
      for (int i = 0; i < pairs; i++) begin
        if (u_ahb.reply_resp[2*i] !== 1'b0 || u_ahb.reply_resp[2*i+1] !== 1'b0
            || u_ahb.reply_waits[2*i] != 0 || u_ahb.reply_waits[2*i+1] != 0)
          complain($sformatf("summary %0d not read with zero-wait OKAY", taken + i));
        else if (!u_case.summary_equal(taken + i, u_ahb.reply_rdata[2*i], u_ahb.reply_rdata[2*i+1]))
          complain($sformatf("summary %0d is %h %h, expected %h %h", taken + i, u_ahb.reply_rdata[2*i],
                             u_ahb.reply_rdata[2*i+1], u_case.summary_head(taken + i), u_case.summary_pop(taken + i)));
      end
      taken += pairs;
    end
    if (taken != u_case.n_sum) complain($sformatf("%0d of %0d summaries read", taken, u_case.n_sum));
  endtask

  // RUNS
  // Both resets are asserted before scan_en and test_mode fall, held for RESET_HOLD after test_mode
  // falls, and released as in functional mode: pix_rst_n on a pixel falling edge, hresetn on one of hclk.
  task automatic exit_with_resets();
    bench_rst_n = 1'b0;
    u_ahb.assert_reset();
    #10.0;
    scan_en = 1'b0;
    #10.0;
    test_mode  = 1'b0;
    functional = 1;
    #(RESET_HOLD);
    check_reset_values();
    @(negedge pix_clk);
    bench_rst_n = 1'b1;
    @(negedge hclk);
    u_ahb.hresetn = 1'b1;
    repeat (10) @(posedge hclk);

    expect_read("ID", ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, 1);
    expect_read("STATUS", STATUS, 32'h0, STATUS_MASK, 0);
    expect_read("SUM_LEVEL", SUM_LEVEL, 32'h0, 32'hFFFF_FFFF, 1);
    expect_read("SUM_HEAD", SUM_HEAD, 32'h0, 32'hFFFF_FFFF, 1);
    expect_read("SUM_POP", SUM_POP, 32'h0, 32'hFFFF_FFFF, 1);
    expect_read("FRAMING_ERRORS", FRAMING_ERRORS, 32'h0, COUNT_MASK, 0);
    expect_read("LINE_ERRORS", LINE_ERRORS, 32'h0, COUNT_MASK, 0);
    expect_read("HISTORY_MISSES", HISTORY_MISSES, 32'h0, COUNT_MASK, 0);
    expect_read("SUM_DROPS", SUM_DROPS, 32'h0, COUNT_MASK, 0);
    expect_read("ALIGN_ERRORS", ALIGN_ERRORS, 32'h0, COUNT_MASK, 0);
    for (int l = 0; l < 4; l++)
      expect_read($sformatf("OFFSET_%0d", l), OFFSET_BASE + 12'(4 * l), 32'h0, 32'hFFFF_FFFF, 0);
    // The loaded request was a write of 0 to THRESHOLD_0_0, which the pixel side must not have taken.
    check_thresholds("after the release", 1);
    write_thresholds();
    check_thresholds("after the writes", 0);
    $display("registers answered after the release: ID, STATUS, FIFO registers, counters, offsets, 64 thresholds");

    play_over = 0;
    fork
      begin
        u_case.play();
        play_over = 1;
      end
      read_summaries();
    join
    expect_read("FRAMING_ERRORS", FRAMING_ERRORS, u_case.count(0), COUNT_MASK, 0);
    expect_read("LINE_ERRORS", LINE_ERRORS, u_case.count(1), COUNT_MASK, 0);
    expect_read("HISTORY_MISSES", HISTORY_MISSES, u_case.count(2), COUNT_MASK, 0);
    expect_read("STATUS", STATUS, u_case.count(3), STATUS_MASK, 0);
    expect_read("SUM_DROPS", SUM_DROPS, 32'h0, COUNT_MASK, 0);
    expect_read("ALIGN_ERRORS", ALIGN_ERRORS, 32'h0, COUNT_MASK, 0);
    expect_read("SUM_LEVEL", SUM_LEVEL, 32'h0, 32'hFFFF_FFFF, 1);
    finish_run($sformatf("every flop at its reset value, %0d results and %0d summaries as the model writes them",
                         u_case.n_exp, taken));
  endtask

  // Test mode ends with both resets high. The pointers were loaded 27 apart with nothing in flight, so
  // SUM_LEVEL must read 27 and keep it, and the loaded request must hang the next pixel-domain access.
  task automatic exit_without_resets();
    logic [31:0] word;
    logic        resp;
    int          waits;
    int          cycles;
    #10.0;
    scan_en = 1'b0;
    #10.0;
    test_mode  = 1'b0;
    functional = 1;
    repeat (2) @(posedge hclk);

    for (int read = 0; read < 2; read++) begin
      read_one(SUM_LEVEL, word, resp, waits);
      if (resp !== 1'b0 || waits != 0 || word !== 32'(HANG_LEVEL))
        complain($sformatf("SUM_LEVEL read %0d: response %b after %0d waits with %h, OKAY with %0d expected",
                           read + 1, resp, waits, word, HANG_LEVEL));
      else
        $display("level SUM_LEVEL reads %0d %0s test mode ended", HANG_LEVEL,
                 read == 0 ? "in the first cycles after" : $sformatf("again %0d cycles later, after", LEVEL_GAP));
      if (read == 0) repeat (LEVEL_GAP) @(posedge hclk);
    end

    u_ahb.clear_replies();
    u_ahb.push_read(STATUS);
    cycles = 0;
    while (cycles < HANG_CYCLES && u_ahb.replies() == 0) begin
      u_ahb.cycle();
      cycles++;
    end
    if (u_ahb.replies() != 0)
      complain($sformatf("STATUS answered with response %b after %0d wait states, the loaded request must hang it",
                         u_ahb.reply_resp[0], u_ahb.reply_waits[0]));
    else
      $display("hang STATUS read still in its data phase after %0d hclk cycles", HANG_CYCLES);
    finish_run($sformatf("SUM_LEVEL held %0d and a pixel-domain read hung", HANG_LEVEL));
  endtask

  // MAIN SEQUENCE
  int seed;

  initial begin
    #2.0e7;
    complain("watchdog: the run did not finish");
    finish_run("");
  end

  initial begin
    errors      = 0;
    functional  = 0;
    bench_rst_n = 1'b1;
    scan_en     = 1'b1;
    test_mode   = 1'b1;
    scan_in     = '0;
    if (!$value$plusargs("run=%s", run)) run = "with_resets";
    if (!$value$plusargs("seed=%d", seed)) seed = -1;
    #1.0;
    u_ahb.hresetn = 1'b1;
    $display("state seed %0d, run %s, pixel clock %0.2f ns after test mode", seed, run, pix_period);
    if (run != "with_resets" && run != "without_resets") begin
      complain({"unknown run ", run});
      finish_run("");
    end
    begin
      string base;
      if (!$value$plusargs("case=%s", base)) base = "tests/cases/short_sets";
      if (!u_case.load(base)) finish_run("");
    end
    read_state();
    if (errors != 0) finish_run("");

    #(SHIFT_PERIOD / 2.0);
    shift_state();
    #(SHIFT_PERIOD / 4.0);
    check_loaded();
    if (errors != 0) finish_run("");

    if (run == "with_resets") exit_with_resets();
    else exit_without_resets();
  end

endmodule
