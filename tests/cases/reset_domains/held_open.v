module rdc_case (clk_a, ra_n, rb_n, test_mode, scan_en, load_in, word_in, word_out);
 input clk_a;
 input ra_n;
 input rb_n;
 input test_mode;
 input scan_en;
 input load_in;
 input [1:0] word_in;
 output [1:0] word_out;

 wire low;
 wire load_q;
 wire load_qn;
 wire load_buffered;
 wire gated_clk;
 wire [1:0] \u_a.word ;

 sg13g2_tielo TIE_LO (.L_LO(low));

 sg13g2_dfrbp_1 \u_a.load$_DFF_PN0_  (.Q(load_q), .Q_N(load_qn), .CLK(clk_a), .RESET_B(ra_n), .D(load_in));
 sg13g2_sdfrbpq_1 \u_a.word[0]$_DFF_PN0_  (.Q(\u_a.word [0]), .CLK(clk_a), .RESET_B(ra_n), .D(word_in[0]), .SCD(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_a.word[1]$_DFF_PN0_  (.Q(\u_a.word [1]), .CLK(clk_a), .RESET_B(ra_n), .D(word_in[1]), .SCD(low), .SCE(scan_en));

 sg13g2_buf_1 load_buffer (.A(load_qn), .X(load_buffered));
 sg13g2_slgcp_1 \u_a.u_hold_gate  (.CLK(clk_a), .GATE(load_buffered), .SCE(scan_en), .GCLK(gated_clk));
 sg13g2_dfrbpq_1 \u_a.copy[0]$_DFF_P_  (.Q(word_out[0]), .CLK(gated_clk), .RESET_B(1'b1), .D(\u_a.word [0]));
 sg13g2_dfrbpq_1 \u_a.copy[1]$_DFF_P_  (.Q(word_out[1]), .CLK(gated_clk), .RESET_B(1'b1), .D(\u_a.word [1]));
endmodule
