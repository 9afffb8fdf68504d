// One 512x64 single-port memory with its read data register.
module arc_sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,       // access this cycle
  input  logic        write,        // write when enabled, else read
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data     // registered, one cycle after the access
);

  logic [63:0] macro_data;
  logic [63:0] macro_din;

  // WRITE DATA
  // Held at zero while the memory only reads, because the macro charges every data pin
  // transition whether it writes or not.
  assign macro_din = write_data & {64{write}};

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (enable & write),
    .A_REN       (enable & ~write),
    .A_ADDR      (address),
    .A_DIN       (macro_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // READ DATA REGISTER
  // Clocked only after a read. A clock gate stops it rather than a load enable, since the
  // macro's data into this register is the lane's longest path.
  logic read_access;  // read in the cycle before
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_access <= 1'b0;
    end else begin
      read_access <= enable & ~write;
    end
  end

  arc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_access),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

endmodule
