// ============================================================================
// bench_top.f  korat_ptw testbench on the RTL
// ============================================================================
--timescale 1ns/1ps
rtl/ptw_pkg.sv
-y rtl
-y tb/models
+libext+.sv
tb/ptw_ref_pkg.sv
tb/korat_ptw_tb.sv
