// ============================================================================
// xcheck_top.f  Top reset bench on an unreset ready_q
// ============================================================================
--timescale 1ns/1ps
rtl/ptw_pkg.sv
tests/cases/xcheck_unreset/ptw_inv_seq.sv
-y rtl
-y tb/models
+libext+.sv
tb/korat_ptw_xcheck_tb.sv
