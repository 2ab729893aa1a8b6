// ============================================================================
// ptw_slice_xcheck_tb.sv  Reset bench that never ends or gives a verdict
// ============================================================================

`timescale 1ns / 1ps

module ptw_slice_xcheck_tb;

  logic clk = 1'b0;

  always #0.588 clk = ~clk;

endmodule
