// no_gate.v  Netlist without a clock gate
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
  INVx2_ASAP7_75t_R se_inv2 (.A(se_a), .Y(se_b));
  DFFHQNx1_ASAP7_75t_R q_reg (.CLK(gclk), .D(d), .QN(q));
endmodule
