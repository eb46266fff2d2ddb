module two_flops (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire middle;

  sg13g2_dfrbp_1 first (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(middle), .Q_N());
  sg13g2_dfrbp_1 second (.CLK(clk), .RESET_B(rst_n), .D(middle), .Q(q), .Q_N());
endmodule
