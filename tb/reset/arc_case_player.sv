`ifndef ARC_CASE_PLAYER_SV
`define ARC_CASE_PLAYER_SV

`timescale 1ns/1ps

module arc_case_player (
  input  logic        pix_clk,
  output logic [63:0] pix_data_0,
  output logic [63:0] pix_data_1,
  output logic [63:0] pix_data_2,
  output logic [63:0] pix_data_3,
  output logic        pix_valid,
  output logic        pix_line,
  output logic        pix_sector,
  input  logic [63:0] res_data_0,
  input  logic [63:0] res_data_1,
  input  logic [63:0] res_data_2,
  input  logic [63:0] res_data_3,
  input  logic        res_valid,
  input  logic        res_line,
  input  logic        res_sector
);

  localparam int MAX_LINES = 4096;
  localparam int MAX_SUMS  = 256;
  localparam int LATENCY   = 14;
  localparam int DRAIN     = LATENCY + 40;    // clocks after the last line until play ends

  localparam logic [31:0] HEAD_MASK = 32'hFFFF_DFFF;
  localparam logic [31:0] POP_MASK  = 32'h0007_FFFF;

  // CASE FILES
  // One bit wider than the lines, set before loading and cleared by every line read.
  logic [264:0] stim [MAX_LINES];
  logic [296:0] expected [MAX_LINES];
  logic [256:0] mask [MAX_LINES];
  logic [32:0]  thresholds [64];
  logic [64:0]  summaries [MAX_SUMS];
  logic [32:0]  counts [4];

  int n_stim;
  int n_exp;
  int n_sum;
  int errors;
  int plays;

  function automatic void complain(input string text);
    errors++;
    $display("ERROR %0t case: %s", $realtime, text);
  endfunction

  function automatic bit file_exists(input string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  // Returns 0 when a file is missing or a count is wrong.
  function automatic bit load(input string base);
    string suffixes[$];
    int n_mask;
    int n_thr;
    int n_cnt;
    int errors_at_start;
    suffixes = '{".stim.hex", ".exp.hex", ".mask.hex", ".thr.hex", ".sum.hex", ".cnt.hex"};
    errors_at_start = errors;
    foreach (suffixes[i])
      if (!file_exists({base, suffixes[i]})) complain({"missing case file ", base, suffixes[i]});
    if (errors != errors_at_start) return 0;

    foreach (stim[i])       stim[i]       = {1'b1, 264'h0};
    foreach (expected[i])   expected[i]   = {1'b1, 296'h0};
    foreach (mask[i])       mask[i]       = {1'b1, 256'h0};
    foreach (thresholds[i]) thresholds[i] = {1'b1, 32'h0};
    foreach (summaries[i])  summaries[i]  = {1'b1, 64'h0};
    foreach (counts[i])     counts[i]     = {1'b1, 32'h0};
    $readmemh({base, ".stim.hex"}, stim);
    $readmemh({base, ".exp.hex"},  expected);
    $readmemh({base, ".mask.hex"}, mask);
    $readmemh({base, ".thr.hex"},  thresholds);
    $readmemh({base, ".sum.hex"},  summaries);
    $readmemh({base, ".cnt.hex"},  counts);

    n_stim = 0; while (n_stim < MAX_LINES && stim[n_stim][264] === 1'b0) n_stim++;
    n_exp  = 0; while (n_exp  < MAX_LINES && expected[n_exp][296] === 1'b0) n_exp++;
    n_mask = 0; while (n_mask < MAX_LINES && mask[n_mask][256] === 1'b0) n_mask++;
    n_thr  = 0; while (n_thr  < 64 && thresholds[n_thr][32] === 1'b0) n_thr++;
    n_sum  = 0; while (n_sum  < MAX_SUMS && summaries[n_sum][64] === 1'b0) n_sum++;
    n_cnt  = 0; while (n_cnt  < 4 && counts[n_cnt][32] === 1'b0) n_cnt++;

    if (n_stim == 0 || n_stim == MAX_LINES) complain($sformatf("%0d stimulus lines", n_stim));
    if (n_mask != n_exp) complain($sformatf("%0d mask lines for %0d results", n_mask, n_exp));
    if (n_thr != 64) complain($sformatf("%0d threshold lines, 64 expected", n_thr));
    if (n_cnt != 4) complain($sformatf("%0d counter lines, 4 expected", n_cnt));
    for (int t = 0; t < n_stim; t++)
      if (stim[t][259] !== 1'b0) complain($sformatf("stimulus line %0d resets, which this player does not take", t));
    $display("case %s: %0d stimulus lines, %0d results, %0d summaries", base, n_stim, n_exp, n_sum);
    return errors == errors_at_start;
  endfunction

  function automatic logic [31:0] threshold(input int index);
    return thresholds[index][31:0];
  endfunction

  function automatic logic [31:0] summary_head(input int index);
    return summaries[index][63:32];
  endfunction

  function automatic logic [31:0] summary_pop(input int index);
    return summaries[index][31:0];
  endfunction

  function automatic bit summary_equal(input int index, input logic [31:0] head, input logic [31:0] pop);
    return ((head ^ summaries[index][63:32]) & HEAD_MASK) === 32'h0
        && ((pop ^ summaries[index][31:0]) & POP_MASK) === 32'h0;
  endfunction

  function automatic logic [31:0] count(input int index);
    return counts[index][31:0];
  endfunction

  // PLAY
  // Line t is driven after the falling edge before pixel edge t, and its result is due at edge t + 14.
  int  cyc;
  bit  play_request;
  bit  playing;
  bit  checking;
  int  exp_index;
  bit  missed [MAX_LINES];

  initial begin
    errors       = 0;
    plays        = 0;
    cyc          = -1;
    play_request = 0;
    playing      = 0;
    checking     = 0;
    exp_index    = 0;
    pix_valid    = 1'b0;
    pix_line     = 1'b0;
    pix_sector   = 1'b0;
    pix_data_0   = '0;
    pix_data_1   = '0;
    pix_data_2   = '0;
    pix_data_3   = '0;
  end

  task automatic check_result();
    logic [255:0] got;
    logic [255:0] want;
    logic [255:0] care;
    int t;
    got = {res_data_3, res_data_2, res_data_1, res_data_0};
    if (res_valid === 1'b1) begin
      if (exp_index >= n_exp) begin
        complain($sformatf("result at edge %0d with no expected result left", cyc));
        return;
      end
      t    = expected[exp_index][295:264];
      want = expected[exp_index][255:0];
      care = mask[exp_index][255:0];
      if (cyc - t != LATENCY)
        complain($sformatf("result of line %0d at edge %0d, latency %0d", t, cyc, cyc - t));
      if (res_line !== expected[exp_index][257] || res_sector !== expected[exp_index][256])
        complain($sformatf("line %0d: marks line=%b sector=%b, expected %b %b", t, res_line, res_sector,
                           expected[exp_index][257], expected[exp_index][256]));
      if (((got ^ want) & care) !== 256'h0)
        complain($sformatf("line %0d: result %h, expected %h under mask %h", t, got, want, care));
      exp_index++;
    end else begin
      if (res_valid !== 1'b0) complain($sformatf("res_valid unknown at edge %0d", cyc));
      if (res_line !== 1'b0 || res_sector !== 1'b0)
        complain($sformatf("res_line or res_sector high without res_valid at edge %0d", cyc));
      if (exp_index < n_exp && !missed[exp_index] && cyc == int'(expected[exp_index][295:264]) + LATENCY) begin
        missed[exp_index] = 1;
        complain($sformatf("no result for line %0d at edge %0d", expected[exp_index][295:264], cyc));
      end
    end
  endtask

  always begin
    @(posedge pix_clk);
    if (playing) cyc++;
    if (checking) check_result();

    @(negedge pix_clk);
    if (play_request && !playing) begin
      playing  = 1;
      checking = 1;
      cyc      = -1;
    end
    if (playing && cyc + 1 < n_stim) begin
      pix_valid  = stim[cyc + 1][258];
      pix_line   = stim[cyc + 1][257];
      pix_sector = stim[cyc + 1][256];
      pix_data_3 = stim[cyc + 1][255:192];
      pix_data_2 = stim[cyc + 1][191:128];
      pix_data_1 = stim[cyc + 1][127:64];
      pix_data_0 = stim[cyc + 1][63:0];
    end else begin
      pix_valid  = 1'b0;
      pix_line   = 1'b0;
      pix_sector = 1'b0;
    end
  end

  // Plays the whole stimulus once and checks every result edge from the first line to the drain's end.
  task automatic play();
    foreach (missed[i]) missed[i] = 0;
    exp_index    = 0;
    play_request = 1;
    wait (playing);
    play_request = 0;
    wait (cyc >= n_stim - 1 + DRAIN);
    checking = 0;
    playing  = 0;
    plays++;
    if (exp_index != n_exp) complain($sformatf("play %0d: %0d of %0d expected results seen", plays, exp_index, n_exp));
  endtask

endmodule

`endif
