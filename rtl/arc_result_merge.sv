// East port registers, broken-line forcing and the lane alignment check.
module arc_result_merge (
  input  logic              clk,
  input  logic              rst_n,         // east strip
  input  logic              west_rst_n,    // west strip: line ID delay and broken-line select
  input  logic              scan_en,

  input  logic [3:0]        line_id,       // with the west word
  input  logic [15:0]       broken,

  input  logic [3:0][63:0]  out_data,
  input  logic [3:0]        out_valid,
  input  logic [3:0]        out_line,
  input  logic [3:0]        out_sector,
  input  logic [3:0][3:0]   out_defects,

  output logic [3:0][63:0]  res_data,
  output logic              res_valid,
  output logic              res_line,
  output logic              res_sector,
  output logic [3:0][3:0]   res_defects,

  output logic              align_error
);

  logic [10:0][3:0] id_delay;
  logic             force_low;     // word of a broken line
  logic             data_clk;
  logic [63:0]      flag_keep;
  logic [3:0]       defects_clk;
  logic [3:0][2:0]  marks;

  // LINE ID DELAY
  // The ID leaves the delay one clock before its word reaches the east register.
  always_ff @(posedge clk or negedge west_rst_n) begin
    if (!west_rst_n) begin
      id_delay <= '0;
      force_low <= 1'b1;
    end else begin
      id_delay <= {id_delay[9:0], line_id};
      force_low <= broken[id_delay[10]];
    end
  end

  // EAST DATA REGISTER
  arc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (out_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  assign flag_keep = {8{~force_low, 7'h7f}};

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) res_data <= '0;
    else for (int l = 0; l < 4; l++) res_data[l] <= out_data[l] & flag_keep;
  end

  // MARKS AND DEFECT COUNTS
  always_comb begin
    for (int l = 0; l < 4; l++)
      marks[l] = {out_valid[l], out_valid[l] & out_line[l], out_valid[l] & out_sector[l]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_line <= 1'b0;
      res_sector <= 1'b0;
      align_error <= 1'b0;
    end else begin
      res_valid <= marks[0][2];
      res_line <= marks[0][1];
      res_sector <= marks[0][0];
      align_error <= (marks[1] != marks[0]) | (marks[2] != marks[0]) | (marks[3] != marks[0]);
    end
  end

  // Each lane's count is clocked only while its lane offers a count or the register holds one. The enable
  // leaves out lane 0's valid, whose run to the east strip is already the longest share of the out_ budget.
  for (genvar l = 0; l < 4; l++) begin : g_defects
    arc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((|out_defects[l]) | (|res_defects[l])),
      .test_enable (scan_en),
      .gated_clk   (defects_clk[l])
    );

    always_ff @(posedge defects_clk[l] or negedge rst_n) begin
      if (!rst_n) res_defects[l] <= 4'd0;
      else res_defects[l] <= (out_valid[0] & ~force_low) ? out_defects[l] : 4'd0;
    end
  end

endmodule
