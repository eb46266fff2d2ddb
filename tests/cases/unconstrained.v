module three_flops (clk, rst_n, d, e, q, r);
  input clk;
  input rst_n;
  input d;
  input e;
  output q;
  output r;
  wire middle;

  sg13g2_dfrbp_1 first (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(middle), .Q_N());
  sg13g2_dfrbp_1 second (.CLK(clk), .RESET_B(rst_n), .D(middle), .Q(q), .Q_N());
  sg13g2_dfrbp_1 third (.CLK(clk), .RESET_B(rst_n), .D(e), .Q(r), .Q_N());
endmodule
