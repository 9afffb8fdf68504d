// Per-position defect thresholds and their configuration port.
module arc_thresholds (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_address,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_busy,
  input  logic [2:0]  word,            // word that enters the residual stage
  output logic [63:0] word_threshold
);

  // A write sampled with word w is applied at the edge on which w enters the
  // residual register, so the word after w is the first to use it.
  localparam int APPLY_DELAY = 10;

  // PENDING WRITE
  logic        pending;
  logic [3:0]  countdown;
  logic [3:0]  pending_address;
  logic [31:0] pending_data;
  logic        apply;

  assign apply = pending & (countdown == 4'd0);

  // The write registers are clocked only while a write is taken or counts down.
  logic pending_clk;

  arc_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (cfg_write | pending),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      countdown <= '0;
      pending_address <= '0;
      pending_data <= '0;
    end else if (cfg_write) begin
      pending <= 1'b1;
      countdown <= 4'(APPLY_DELAY - 1);
      pending_address <= cfg_address;
      pending_data <= cfg_wdata;
    end else if (apply) begin
      pending <= 1'b0;
    end else if (pending) begin
      countdown <= countdown - 4'd1;
    end
  end

  assign cfg_busy = pending;

  // THRESHOLD REGISTERS
  logic [15:0][31:0] threshold;

  for (genvar a = 0; a < 16; a++) begin : g_word
    logic word_clk;

    arc_clock_gate u_gate (
      .clk         (clk),
      .enable      (apply & (pending_address == 4'(a))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) threshold[a] <= '1;
      else threshold[a] <= pending_data;
    end
  end

  // READS
  // The register port's read leaves this flop, so the word is valid one clock after cfg_address changes
  // and no combinational path crosses the lane between its cfg_ pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) cfg_rdata <= '1;
    else cfg_rdata <= threshold[cfg_address];
  end

  assign word_threshold = {threshold[2*word+1], threshold[2*word]};

endmodule
