// ============================================================================
// ptw_slice_tb.f  Slice bench with survivor 7
// ============================================================================
--timescale 1ns/1ps
rtl/ptw_pkg.sv
tests/cases/survivor7_every_slice/ptw_slice_maint.sv
-y rtl
-y tb/models
+libext+.sv
tb/ptw_ref_pkg.sv
tb/ptw_slice_tb.sv
