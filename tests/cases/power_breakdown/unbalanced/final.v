module ec_band (clk,
    rst_n,
    d,
    q);
 input clk;
 input rst_n;
 input d;
 output q;

 wire d_buffered;

 sg13g2_buf_1 _1_ (.A(d),
    .X(d_buffered));
 sg13g2_dfrbpq_1 \q$_DFF_PN0_  (.CLK(clk),
    .D(d_buffered),
    .RESET_B(rst_n),
    .Q(q));
endmodule
