// ============================================================================
// xcheck_slice.f  Slice reset bench on an unreset inv_ack
// ============================================================================
--timescale 1ns/1ps
rtl/ptw_pkg.sv
tests/cases/xcheck_unreset/ptw_slice_maint.sv
-y rtl
-y tb/models
+libext+.sv
tb/ptw_slice_xcheck_tb.sv
