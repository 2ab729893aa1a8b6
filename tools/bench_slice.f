// ============================================================================
// bench_slice.f  ptw_slice testbench on the RTL
// ============================================================================
--timescale 1ns/1ps
rtl/ptw_pkg.sv
-y rtl
-y tb/models
+libext+.sv
tb/ptw_ref_pkg.sv
tb/ptw_slice_tb.sv
