module arc_lane (clk, rst_n, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [4:0] scan_in;
  output [4:0] scan_out;

  wire link_0_0;
  wire link_1_0;
  wire link_2_0;
  wire link_3_0;
  wire link_4_0;

  sg13g2_sdfrbp_1 chain_0_0 (.CLK(clk), .D(1'b0), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(rst_n), .Q(link_0_0), .Q_N());
  sg13g2_sdfrbp_1 chain_0_1 (.CLK(clk), .D(1'b0), .SCD(link_0_0), .SCE(scan_en), .RESET_B(rst_n), .Q(scan_out[0]), .Q_N());
  sg13g2_sdfrbp_1 chain_1_0 (.CLK(clk), .D(1'b0), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(rst_n), .Q(link_1_0), .Q_N());
  sg13g2_sdfrbp_1 chain_1_1 (.CLK(clk), .D(1'b0), .SCD(link_1_0), .SCE(scan_en), .RESET_B(rst_n), .Q(scan_out[1]), .Q_N());
  sg13g2_sdfrbp_1 chain_2_0 (.CLK(clk), .D(1'b0), .SCD(scan_in[2]), .SCE(scan_en), .RESET_B(rst_n), .Q(link_2_0), .Q_N());
  sg13g2_sdfrbp_1 chain_2_1 (.CLK(clk), .D(1'b0), .SCD(1'b0), .SCE(scan_en), .RESET_B(rst_n), .Q(scan_out[2]), .Q_N());
  sg13g2_sdfrbp_1 chain_3_0 (.CLK(clk), .D(1'b0), .SCD(scan_in[3]), .SCE(scan_en), .RESET_B(rst_n), .Q(link_3_0), .Q_N());
  sg13g2_sdfrbp_1 chain_3_1 (.CLK(clk), .D(1'b0), .SCD(link_3_0), .SCE(scan_en), .RESET_B(rst_n), .Q(scan_out[3]), .Q_N());
  sg13g2_sdfrbp_1 chain_4_0 (.CLK(clk), .D(1'b0), .SCD(scan_in[4]), .SCE(scan_en), .RESET_B(rst_n), .Q(link_4_0), .Q_N());
  sg13g2_sdfrbp_1 chain_4_1 (.CLK(clk), .D(1'b0), .SCD(link_4_0), .SCE(scan_en), .RESET_B(rst_n), .Q(scan_out[4]), .Q_N());

endmodule
