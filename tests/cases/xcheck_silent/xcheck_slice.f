// ============================================================================
// xcheck_slice.f  Slice reset bench without a verdict
// ============================================================================
--timescale 1ns/1ps
tests/cases/xcheck_silent/ptw_slice_xcheck_tb.sv
