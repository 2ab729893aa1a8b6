// ============================================================================
// korat_ptw_tb.f  Top bench with survivor 7 in all four slices
// ============================================================================
--timescale 1ns/1ps
rtl/ptw_pkg.sv
tests/cases/survivor7_every_slice/ptw_slice_maint.sv
-y rtl
-y tb/models
+libext+.sv
tb/ptw_ref_pkg.sv
tb/korat_ptw_tb.sv
