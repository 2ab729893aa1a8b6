// inverted.v  Gate whose test enable is the complement of scan_en
module gated (clk, scan_en, enable, d, q);
  input clk;
  input scan_en;
  input enable;
  input d;
  output q;
  wire gclk;
  wire se_a;
  wire se_b;
  INVx2_ASAP7_75t_R se_inv1 (.A(scan_en), .Y(se_a));
  ICGx1_ASAP7_75t_R u_icg (.ENA(enable), .SE(se_a), .CLK(clk), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_R q_reg (.CLK(gclk), .D(d), .QN(q));
endmodule
