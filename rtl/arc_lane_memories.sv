// The four history memories of a lane.
module arc_lane_memories (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       enable,
  input  logic [3:0]       write,
  input  logic [8:0]       address [4],
  input  logic [63:0]      write_data,
  output logic [3:0][63:0] read_data
);

  for (genvar j = 0; j < 4; j++) begin : g_memory
    arc_sram_512x64 u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .enable     (enable[j]),
      .write      (write[j]),
      .address    (address[j]),
      .write_data (write_data),
      .read_data  (read_data[j])
    );
  end

endmodule
