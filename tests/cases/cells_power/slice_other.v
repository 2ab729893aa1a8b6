module ptw_slice (clk, scan_en, d_in, q_out);
 input clk;
 input scan_en;
 input d_in;
 output q_out;

 wire clknet_0_clk;
 wire gated_clk;
 wire enable;
 wire valid_qn;
 wire entry_qn;
 wire entry_d;
 wire hold_net;
 wire spare_0_low;
 wire spare_0_sdfhx1_scan_qn;

 BUFx12_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_R \u_pde.u_fill_gate.u_icg  (.ENA(enable),
    .GCLK(gated_clk),
    .SE(scan_en),
    .CLK(clknet_0_clk));
 SDFHx1_ASAP7_75t_R \u_pde.valid[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(valid_qn),
    .D(hold_net),
    .SE(scan_en),
    .SI(d_in));
 SDFHx1_ASAP7_75t_R \u_pde.entry[0]$_DFFE_PP_  (.CLK(gated_clk),
    .QN(entry_qn),
    .D(entry_d),
    .SE(scan_en),
    .SI(valid_qn));
 BUFx2_ASAP7_75t_R hold12 (.A(d_in),
    .Y(hold_net));
 SDFHx1_ASAP7_75t_R spare_0_sdfhx1 (.CLK(clknet_0_clk),
    .QN(spare_0_sdfhx1_scan_qn),
    .D(spare_0_low),
    .SE(scan_en),
    .SI(entry_qn));
 assign q_out = spare_0_sdfhx1_scan_qn;
endmodule
