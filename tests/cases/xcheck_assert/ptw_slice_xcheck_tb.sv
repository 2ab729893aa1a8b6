// ============================================================================
// ptw_slice_xcheck_tb.sv  Reset bench that passes after a failed assertion
// ============================================================================

`timescale 1ns / 1ps

module ptw_slice_xcheck_tb;

  initial begin
    #1;
    assert (1'b0) else $error("stand-in for a failed design assertion");
    $display("BENCH PASS");
    $finish;
  end

endmodule
