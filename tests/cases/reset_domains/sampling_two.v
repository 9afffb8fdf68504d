module rdc_case (clk_a, clk_b, ra_n, rb_n, test_mode, scan_en, din, word_in, dout, word_out);
 input clk_a;
 input clk_b;
 input ra_n;
 input rb_n;
 input test_mode;
 input scan_en;
 input din;
 input [1:0] word_in;
 output dout;
 output [1:0] word_out;

 wire low;
 wire high;
 wire clk_b_leaf0;
 wire clk_b_leaf1;
 wire rb_int_n;
 wire level_buffered;
 wire first_delayed;
 wire \u_a.level ;
 wire \u_a.flag ;
 wire [1:0] \u_a.word ;
 wire \u_b.u_sync.first_stage ;
 wire \u_b.u_sync.data_out ;
 wire \u_b.flag_sample ;
 wire [1:0] \u_b.word ;
 wire [1:0] word_next;
 wire \u_b_reset.first_stage ;
 wire \u_b_reset.second_stage ;

 sg13g2_tielo TIE_LO (.L_LO(low));
 sg13g2_tiehi TIE_HI (.L_HI(high));
 sg13g2_fill_1 FILLER_0 ();
 sg13g2_decap_4 DECAP_0 ();
 sg13g2_antennanp ANTENNA_0 (.A(din));
 sg13g2_buf_1 clkbuf_0 (.A(clk_b), .X(clk_b_leaf0));
 sg13g2_buf_1 clkbuf_1 (.A(clk_b), .X(clk_b_leaf1));

 sg13g2_sdfrbpq_1 \u_a.level$_DFF_PN0_  (.Q(\u_a.level ), .CLK(clk_a), .RESET_B(ra_n), .D(din), .SCD(\u_b.flag_sample ), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_a.flag$_DFF_PN0_  (.Q(\u_a.flag ), .CLK(clk_a), .RESET_B(ra_n), .D(\u_a.level ), .SCD(\u_a.level ), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_a.word[0]$_DFF_PN0_  (.Q(\u_a.word [0]), .CLK(clk_a), .RESET_B(ra_n), .D(word_in[0]), .SCD(\u_a.flag ), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_a.word[1]$_DFF_PN0_  (.Q(\u_a.word [1]), .CLK(clk_a), .RESET_B(ra_n), .D(word_in[1]), .SCD(\u_a.word [0]), .SCE(scan_en));

 sg13g2_sdfrbpq_1 \u_b_reset.first_stage$_DFF_PN0_  (.Q(\u_b_reset.first_stage ), .CLK(clk_b_leaf0), .RESET_B(rb_n), .D(high), .SCD(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_b_reset.second_stage$_DFF_PN0_  (.Q(\u_b_reset.second_stage ), .CLK(clk_b_leaf0), .RESET_B(rb_n), .D(\u_b_reset.first_stage ), .SCD(low), .SCE(scan_en));
 sg13g2_mux2_1 \u_b_reset.bypass  (.A0(\u_b_reset.second_stage ), .A1(rb_n), .S(test_mode), .X(rb_int_n));

 sg13g2_buf_1 level_buffer (.A(\u_a.level ), .X(level_buffered));
 sg13g2_sdfrbpq_1 \u_b.u_sync.first_stage$_DFF_PN0_  (.Q(\u_b.u_sync.first_stage ), .CLK(clk_b_leaf0), .RESET_B(rb_int_n), .D(level_buffered), .SCD(low), .SCE(scan_en));
 sg13g2_dlygate4sd3_1 hold_0 (.A(\u_b.u_sync.first_stage ), .X(first_delayed));
 sg13g2_sdfrbpq_1 \u_b.u_sync.data_out$_DFF_PN0_  (.Q(\u_b.u_sync.data_out ), .CLK(clk_b_leaf1), .RESET_B(rb_int_n), .D(first_delayed), .SCD(\u_b.word [1]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_b.flag_sample$_DFF_PN0_  (.Q(\u_b.flag_sample ), .CLK(clk_b_leaf1), .RESET_B(rb_int_n), .D(\u_a.flag ), .SCD(\u_b.u_sync.data_out ), .SCE(scan_en));

 sg13g2_mux2_1 \u_b.hold_0  (.A0(\u_b.word [0]), .A1(\u_a.word [0]), .S(\u_b.u_sync.data_out ), .X(word_next[0]));
 sg13g2_mux2_1 \u_b.hold_1  (.A0(\u_b.word [1]), .A1(\u_a.word [1]), .S(\u_b.u_sync.data_out ), .X(word_next[1]));
 sg13g2_sdfrbpq_1 \u_b.word[0]$_DFFE_PN0P_  (.Q(\u_b.word [0]), .CLK(clk_b_leaf1), .RESET_B(rb_int_n), .D(word_next[0]), .SCD(\u_b.flag_sample ), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_b.word[1]$_DFFE_PN0P_  (.Q(\u_b.word [1]), .CLK(clk_b_leaf1), .RESET_B(rb_int_n), .D(word_next[1]), .SCD(\u_b.word [0]), .SCE(scan_en));

 wire \u_b.flag_copy ;
 sg13g2_sdfrbpq_1 \u_b.flag_copy$_DFF_PN0_  (.Q(\u_b.flag_copy ), .CLK(clk_b_leaf1), .RESET_B(rb_int_n), .D(\u_a.flag ), .SCD(low), .SCE(scan_en));

 sg13g2_nand2_1 spare_0_0 (.A(low), .B(low));
 sg13g2_sdfrbp_1 spare_0_1 (.RESET_B(high), .CLK(clk_a), .D(low), .SCD(low), .SCE(low));

 sg13g2_buf_1 output_0 (.A(\u_b.u_sync.data_out ), .X(dout));
 assign word_out = \u_b.word ;
endmodule
