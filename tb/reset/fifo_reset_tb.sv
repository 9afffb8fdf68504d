`timescale 1ns/1ps

`include "arc_ahb_master.sv"
`include "arc_case_player.sv"

module fifo_reset_tb;

  localparam real HCLK_PERIOD = 10.0;
  localparam real EDGE_EPS    = 0.001;
  localparam int  ERROR_LIMIT = 60;
  localparam int  MAX_STEPS   = 1024;

  localparam logic [11:0] SUM_LEVEL      = 12'h004;
  localparam logic [11:0] SUM_HEAD       = 12'h010;
  localparam logic [11:0] SUM_POP        = 12'h014;
  localparam logic [11:0] THRESHOLD_BASE = 12'h100;
  localparam logic [31:0] HEAD_MASK      = 32'hFFFF_DFFF;
  localparam logic [31:0] POP_MASK       = 32'h0007_FFFF;

  // CLOCKS
  real  pix_period;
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
  logic        bench_rst_n;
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
  int errors;

  function automatic void complain(input string text);
    errors++;
    $display("ERROR %0t: %s", $realtime, text);
  endfunction

  function automatic int total_errors();
    return errors + u_ahb.errors + u_case.errors;
  endfunction

  // HCLK EDGES
  realtime hclk_origin;

  initial begin
    @(posedge hclk);
    hclk_origin = $realtime;
  end

  function automatic int edge_index(input realtime t);
    return int'($floor((t - hclk_origin) / HCLK_PERIOD + 0.5));
  endfunction

  function automatic realtime edge_time(input int index);
    return hclk_origin + real'(index) * HCLK_PERIOD;
  endfunction

  function automatic bit on_edge(input realtime t);
    realtime gap;
    gap = t - edge_time(edge_index(t));
    return gap < EDGE_EPS && gap > -EDGE_EPS;
  endfunction

  // first rising edge of hclk after t, one that meets t excluded
  function automatic int edge_after(input realtime t);
    int index;
    index = edge_index(t);
    if (edge_time(index) < t + EDGE_EPS) index++;
    return index;
  endfunction

  // Waits for the rising edge before the given one, so that an access queued now ends its address
  // phase on that edge.
  task automatic wait_before_edge(input int index);
    while (edge_index($realtime) < index - 1 || $realtime < edge_time(index - 1) - EDGE_EPS) @(posedge hclk);
  endtask

  // REPLIES
  // An allowed set is a mask over the kinds of reply that the rule gives at an offset.
  localparam int ERROR_TWO = 1;   // two-cycle ERROR
  localparam int OKAY_ZERO = 2;   // OKAY with no wait state and 0
  localparam int OKAY_ANY  = 4;   // OKAY with no wait state and any word
  localparam int OKAY_WORD = 8;   // OKAY with no wait state and the word that the FIFO holds

  function automatic string kinds_text(input int kinds);
    string text;
    text = "";
    if (kinds & ERROR_TWO) text = {text, " or two-cycle ERROR"};
    if (kinds & OKAY_ZERO) text = {text, " or OKAY with 0"};
    if (kinds & OKAY_ANY)  text = {text, " or OKAY with any word"};
    if (kinds & OKAY_WORD) text = {text, " or OKAY with the word"};
    return text.len() > 4 ? text.substr(4, text.len() - 1) : "nothing";
  endfunction

  // The reply kinds that a reply fits, 0 if none.
  function automatic int reply_kinds(input logic resp, input int waits, input bit shape,
                                     input logic [31:0] word, input logic [31:0] want, input logic [31:0] care);
    int kinds;
    kinds = 0;
    if (resp === 1'b1 && waits == 1 && shape) kinds = ERROR_TWO;
    if (resp === 1'b0 && waits == 0 && !$isunknown(word)) begin
      kinds = OKAY_ANY;
      if (word === 32'h0) kinds |= OKAY_ZERO;
      if (((word ^ want) & care) === 32'h0) kinds |= OKAY_WORD;
    end
    return kinds;
  endfunction

  function automatic string reply_text(input logic resp, input int waits, input bit shape, input logic [31:0] word);
    if (resp === 1'b1 && waits == 1 && shape) return "two-cycle ERROR";
    if (resp === 1'b0 && waits == 0) return $sformatf("OKAY 0x%08h", word);
    return $sformatf("response %b after %0d wait states%s", resp, waits, resp === 1'b1 && !shape ? ", one-cycle" : "");
  endfunction

  // REPLY RULE
  // pix_rst_n falls at t against a read whose address phase ends at edge E. fifo_alive takes the fall at
  // the first hclk edge A after it: ERROR if A is before E, OKAY with 0 if A is E, any word if the fall
  // comes in the data phase, which ends at edge E + 1, and the FIFO's word after that. A fall that meets an
  // edge allows the kinds of either side.
  function automatic int clean_kinds(input realtime t, input int e);
    int a;
    if (t > edge_time(e + 1)) return OKAY_WORD;
    if (t > edge_time(e)) return OKAY_ANY;
    a = edge_after(t);
    return a == e ? OKAY_ZERO : ERROR_TWO;
  endfunction

  function automatic int allowed_kinds(input realtime t, input int e);
    if (on_edge(t)) return clean_kinds(t - 0.1, e) | clean_kinds(t + 0.1, e);
    return clean_kinds(t, e);
  endfunction

  // CASE AND THRESHOLDS
  string case_base;
  int    popped_before;   // summaries read during play, so that the head is the first one with a flag
  int    held;            // summaries left in the FIFO for the sweep

  function automatic logic [11:0] threshold_addr(input int index);
    return THRESHOLD_BASE + 12'((index / 16) * 'h40 + (index % 16) * 4);
  endfunction

  // Only the thresholds that differ from the reset value are written after each pixel reset.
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

  task automatic read_one(input logic [11:0] addr, output logic [31:0] word, output logic resp, output int waits);
    u_ahb.clear_replies();
    u_ahb.push_read(addr);
    u_ahb.run();
    word  = u_ahb.reply_rdata[0];
    resp  = u_ahb.reply_resp[0];
    waits = u_ahb.reply_waits[0];
  endtask

  function automatic string register_name(input logic [11:0] addr);
    case (addr)
      SUM_LEVEL: return "SUM_LEVEL";
      SUM_HEAD:  return "SUM_HEAD";
      SUM_POP:   return "SUM_POP";
      default:   return $sformatf("0x%03h", addr);
    endcase
  endfunction

  // FILLING THE FIFO
  // The case is played after each pixel reset. The reader takes the summaries ahead of the first one
  // whose SUM_POP word is not 0, so that every FIFO register then holds a word other than 0.
  task automatic take_summaries(input string when);
    logic [31:0] level;
    logic        resp;
    int          waits;
    int          pairs;
    int          taken;
    int          polls;
    taken = 0;
    polls = 0;
    while (taken < popped_before) begin
      read_one(SUM_LEVEL, level, resp, waits);
      polls++;
      if (resp !== 1'b0 || waits != 0) complain($sformatf("%s: SUM_LEVEL %s", when, reply_text(resp, waits, 0, level)));
      pairs = $isunknown(level) ? 0 : int'(level[4:0]);
      if (pairs > 16) complain($sformatf("%s: SUM_LEVEL reads %0d", when, pairs));
      if (pairs > popped_before - taken) pairs = popped_before - taken;
      if (pairs > 0) begin
        u_ahb.clear_replies();
        for (int i = 0; i < pairs; i++) begin
          u_ahb.push_read(SUM_HEAD);
          u_ahb.push_read(SUM_POP);
        end
        u_ahb.run();
        for (int i = 0; i < pairs; i++) begin
          if (u_ahb.reply_resp[2*i] !== 1'b0 || u_ahb.reply_resp[2*i+1] !== 1'b0
              || u_ahb.reply_waits[2*i] != 0 || u_ahb.reply_waits[2*i+1] != 0)
            complain($sformatf("%s: summary %0d not read with zero-wait OKAY", when, taken + i));
          else if (!u_case.summary_equal(taken + i, u_ahb.reply_rdata[2*i], u_ahb.reply_rdata[2*i+1]))
            complain($sformatf("%s: summary %0d is %h %h, expected %h %h", when, taken + i,
                               u_ahb.reply_rdata[2*i], u_ahb.reply_rdata[2*i+1],
                               u_case.summary_head(taken + i), u_case.summary_pop(taken + i)));
        end
        taken += pairs;
      end else begin
        repeat (2) @(posedge hclk);
      end
      if (polls > 2000) begin
        complain($sformatf("%s: %0d of %0d summaries arrived", when, taken, popped_before));
        break;
      end
    end
  endtask

  task automatic fill(input string when);
    logic [31:0] level;
    logic        resp;
    int          waits;
    write_thresholds();
    fork
      u_case.play();
      take_summaries(when);
    join
    repeat (10) @(posedge hclk);
    read_one(SUM_LEVEL, level, resp, waits);
    if (resp !== 1'b0 || waits != 0 || level !== 32'(held))
      complain($sformatf("%s: SUM_LEVEL %s after play, OKAY 0x%08h expected", when,
                         reply_text(resp, waits, 0, level), 32'(held)));
  endtask

  // STEPS
  int          n_steps;
  logic [11:0] step_addr [MAX_STEPS];
  int          step_offset [MAX_STEPS];   // ps from the edge that ends the address phase
  int          step_allowed [MAX_STEPS];
  int          step_seen [MAX_STEPS];
  string       step_reply [MAX_STEPS];
  real         pulse_ns;

  // A pixel reset of pulse_ns falls offset ps from the edge that ends the address phase of a read of addr.
  task automatic sweep_step(input logic [11:0] addr, input int offset);
    int          e;
    realtime     fall;
    realtime     rise;
    logic [31:0] want;
    logic [31:0] care;
    logic [31:0] word;
    logic        resp;
    int          waits;
    bit          shape;
    int          first;
    string       what;

    @(posedge hclk);
    e    = edge_index($realtime) + 3;
    fall = edge_time(e) + real'(offset) / 1000.0;
    rise = fall + pulse_ns;
    fork
      begin
        #(fall - $realtime);
        bench_rst_n = 1'b0;
        #(rise - $realtime);
        bench_rst_n = 1'b1;
      end
    join_none

    case (addr)
      SUM_LEVEL: begin want = 32'(held); care = 32'hFFFF_FFFF; end
      SUM_HEAD:  begin want = u_case.summary_head(popped_before); care = HEAD_MASK; end
      default:   begin want = u_case.summary_pop(popped_before); care = POP_MASK; end
    endcase

    wait_before_edge(e);
    u_ahb.clear_replies();
    u_ahb.push_read(addr);
    u_ahb.run();
    what = $sformatf("%s, pixel reset at %0.2f ns", register_name(addr), real'(offset) / 1000.0);
    if (edge_index(u_ahb.reply_start[0]) != e || !on_edge(u_ahb.reply_start[0]))
      complain($sformatf("%s: address phase ended at %0t, not on the planned edge", what, u_ahb.reply_start[0]));
    word  = u_ahb.reply_rdata[0];
    resp  = u_ahb.reply_resp[0];
    waits = u_ahb.reply_waits[0];
    shape = u_ahb.reply_shape[0];

    step_addr[n_steps]    = addr;
    step_offset[n_steps]  = offset;
    step_allowed[n_steps] = allowed_kinds(fall, e);
    step_seen[n_steps]    = reply_kinds(resp, waits, shape, word, want, care);
    step_reply[n_steps]   = reply_text(resp, waits, shape, word);
    if ((step_seen[n_steps] & step_allowed[n_steps]) == 0)
      complain($sformatf("%s: %s, expected %s (word 0x%08h)", what, step_reply[n_steps],
                         kinds_text(step_allowed[n_steps]), want));
    n_steps++;

    // The read side is refused to the third edge after the release and reads an empty FIFO from the
    // fourth. A release that meets an edge is counted from the edge after it.
    wait (bench_rst_n === 1'b1);
    first = edge_after(rise) + 3;
    wait_before_edge(first);
    u_ahb.clear_replies();
    u_ahb.push_read(SUM_LEVEL);
    u_ahb.push_read(SUM_HEAD);
    u_ahb.push_read(SUM_POP);
    u_ahb.run();
    for (int i = 0; i < 3; i++)
      if (u_ahb.reply_resp[i] !== 1'b0 || u_ahb.reply_waits[i] != 0 || u_ahb.reply_rdata[i] !== 32'h0)
        complain($sformatf("%s: %s after the release reads %s, OKAY 0x00000000 expected", what,
                           register_name(i == 0 ? SUM_LEVEL : i == 1 ? SUM_HEAD : SUM_POP),
                           reply_text(u_ahb.reply_resp[i], u_ahb.reply_waits[i], u_ahb.reply_shape[i],
                                      u_ahb.reply_rdata[i])));
  endtask

  // TABLE
  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  // Consecutive steps with the same rule and the same reply share a row.
  task automatic print_table(input logic [11:0] addr);
    int steps[$];
    int first;
    int seen_alone [4];
    foreach (seen_alone[k]) seen_alone[k] = 0;
    for (int i = 0; i < n_steps; i++) if (step_addr[i] == addr) steps.push_back(i);
    $display("");
    $display("%s at %0.2f ns, pixel reset of %0.1f ns, offsets from the hclk edge that ends the address phase",
             register_name(addr), pix_period, pulse_ns);
    $display("      from        to  steps  reply seen         specification");
    first = 0;
    for (int j = 1; j <= steps.size(); j++) begin
      if (j < steps.size() && step_allowed[steps[j]] == step_allowed[steps[first]]
          && step_reply[steps[j]] == step_reply[steps[first]]) continue;
      $display("  %8.2f  %8.2f  %5d  %s  %s", real'(step_offset[steps[first]]) / 1000.0,
               real'(step_offset[steps[j - 1]]) / 1000.0, j - first, padded(step_reply[steps[first]], 17),
               kinds_text(step_allowed[steps[first]]));
      first = j;
    end

    // A kind counts as seen where the rule gives it alone.
    foreach (steps[j])
      for (int k = 0; k < 4; k++)
        if (step_allowed[steps[j]] == (1 << k) && (step_seen[steps[j]] & (1 << k))) seen_alone[k]++;
    for (int k = 0; k < 4; k++)
      if (seen_alone[k] == 0)
        complain($sformatf("%s: %s never seen at an offset where the rule gives it alone", register_name(addr),
                           kinds_text(1 << k)));
  endtask

  // MAIN SEQUENCE
  logic [11:0] registers [$];
  int          from_ps;
  int          to_ps;
  int          step_ps;
  string       only;
  realtime     deadline;

  initial begin
    deadline = 2.0e7;
    #1;
    while ($realtime < deadline) #(10000.0);
    complain("watchdog: the run did not finish");
    $display("FIFO RESET FAIL watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin
    errors      = 0;
    n_steps     = 0;
    bench_rst_n = 1'b0;
    if (!$value$plusargs("case=%s", case_base)) case_base = "tests/cases/short_sets";
    if (!$value$plusargs("from_ps=%d", from_ps)) from_ps = -20000;
    if (!$value$plusargs("to_ps=%d", to_ps)) to_ps = 12000;
    if (!$value$plusargs("step_ps=%d", step_ps)) step_ps = 250;
    if (!$value$plusargs("pulse_ns=%f", pulse_ns)) pulse_ns = 40.0;
    if (!$value$plusargs("register=%s", only)) only = "all";
    case (only)
      "all":       registers = '{SUM_LEVEL, SUM_HEAD, SUM_POP};
      "SUM_LEVEL": registers = '{SUM_LEVEL};
      "SUM_HEAD":  registers = '{SUM_HEAD};
      "SUM_POP":   registers = '{SUM_POP};
      default:     complain({"unknown register ", only});
    endcase
    if (step_ps <= 0 || to_ps < from_ps) complain($sformatf("bad sweep %0d to %0d by %0d ps", from_ps, to_ps, step_ps));
    if (registers.size() * ((to_ps - from_ps) / step_ps + 1) > MAX_STEPS) complain("too many steps");
    $display("FIFO registers against a pixel reset: pixel clock %0.3f ns, offsets %0.2f to %0.2f ns by %0.3f ns",
             pix_period, real'(from_ps) / 1000.0, real'(to_ps) / 1000.0, real'(step_ps) / 1000.0);

    if (!u_case.load(case_base) || errors != 0) begin
      $display("FIFO RESET FAIL cannot start");
      $error("cannot start");
      $finish;
    end
    popped_before = -1;
    for (int i = 0; i < u_case.n_sum && popped_before < 0; i++)
      if ((u_case.summary_pop(i) & POP_MASK) != 32'h0) popped_before = i;
    held = u_case.n_sum - popped_before;
    if (popped_before < 1 || held > 16) begin
      $display("FIFO RESET FAIL the case leaves no flagged head in a FIFO of 16 (first flagged summary %0d of %0d)",
               popped_before, u_case.n_sum);
      $error("unsuitable case");
      $finish;
    end
    $display("each fill reads %0d summaries during play and leaves %0d, the first with SUM_POP 0x%08h",
             popped_before, held, u_case.summary_pop(popped_before));

    // both resets for 60 ns, hresetn released on a falling edge of hclk
    #60.0;
    bench_rst_n = 1'b1;
    u_ahb.bus_reset(6, 0);
    repeat (6) @(posedge hclk);

    foreach (registers[r]) begin
      for (int offset = from_ps; offset <= to_ps; offset += step_ps) begin
        fill($sformatf("fill before %s at %0.2f ns", register_name(registers[r]), real'(offset) / 1000.0));
        sweep_step(registers[r], offset);
        if (total_errors() >= ERROR_LIMIT) break;
      end
      if (total_errors() >= ERROR_LIMIT) break;
    end
    if (total_errors() < ERROR_LIMIT) fill("fill after the last step");

    foreach (registers[r]) print_table(registers[r]);
    $display("");
    if (total_errors() == 0) begin
      $display("FIFO RESET PASS %0d steps, %0d plays at %0.2f ns", n_steps, u_case.plays, pix_period);
    end else begin
      $display("FIFO RESET FAIL %0d errors in %0d steps at %0.2f ns", total_errors(), n_steps, pix_period);
      $error("FIFO reset sweep failed");
    end
    $finish;
  end

endmodule
