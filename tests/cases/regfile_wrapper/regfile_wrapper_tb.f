// ============================================================================
// regfile_wrapper_tb.f  Array wrapper bench with the cell models
// ============================================================================
--timescale 1ns/1ps
rtl/ptw_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeregfile_128x64.sv
rtl/c0/ptw_sram_128x64.sv
tests/cases/regfile_wrapper/regfile_wrapper_tb.sv
