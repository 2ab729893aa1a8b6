// ============================================================================
// korat_ptw_tb.f  Top bench on slices that acknowledge after the reset sweep
// ============================================================================
--timescale 1ns/1ps
rtl/ptw_pkg.sv
tests/cases/shootdown_early/ptw_slice_maint.sv
-y rtl
-y tb/models
+libext+.sv
tb/ptw_ref_pkg.sv
tb/korat_ptw_tb.sv
