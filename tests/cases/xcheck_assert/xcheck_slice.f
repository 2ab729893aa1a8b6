// ============================================================================
// xcheck_slice.f  Slice reset bench with an error before its verdict
// ============================================================================
--timescale 1ns/1ps
tests/cases/xcheck_assert/ptw_slice_xcheck_tb.sv
