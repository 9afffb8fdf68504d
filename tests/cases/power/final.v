module arc_lane (clk,
    in_valid,
    out_valid,
    rst_n);
 input clk;
 input in_valid;
 output out_valid;
 input rst_n;

 wire _001_;
 wire clknet_0_clk;
 wire sum;
 wire \valid_q[1] ;

 sg13g2_antennanp ANTENNA_1 (.A(in_valid));
 sg13g2_xor2_1 _002_ (.A(\valid_q[1] ),
    .B(sum),
    .X(_001_));
 sg13g2_buf_8 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_buf_1 output1 (.A(\valid_q[1] ),
    .X(out_valid));
 sg13g2_dfrbpq_1 \u_sad_bank.sum_q[0]$_DFF_PN0_  (.CLK(clknet_0_clk),
    .D(_001_),
    .RESET_B(rst_n),
    .Q(sum));
 sg13g2_dfrbpq_1 \valid_q[1]$_DFF_PN0_  (.CLK(clknet_0_clk),
    .D(in_valid),
    .RESET_B(rst_n),
    .Q(\valid_q[1] ));
endmodule
