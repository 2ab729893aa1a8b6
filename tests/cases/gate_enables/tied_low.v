// tied_low.v  Gate whose test enable is tied off
module gated (clk, scan_en, enable, d, q);
  input clk;
  input scan_en;
  input enable;
  input d;
  output q;
  wire gclk;
  wire low;
  TIELOx1_ASAP7_75t_R tie (.L(low));
  ICGx1_ASAP7_75t_R u_icg (.ENA(enable), .SE(low), .CLK(clk), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_R q_reg (.CLK(gclk), .D(d), .QN(q));
endmodule
