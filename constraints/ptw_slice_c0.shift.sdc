# =============================================================================
# ptw_slice_c0.shift.sdc  Slice constraints, scan shift, C0
# =============================================================================
# Units are those of the ASAP7 libraries: ps and fF.

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
set shift_period 10000

create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift holds the scan enable high, so every flop loads its scan input and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
if {![info exists ::env(VIEW_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The tester takes 40% of the shift period on each side.
set outside [at_mean_arrival clk]
set tester_share 4000

set data_inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -max $tester_share $data_inputs

# The slice's inputs come from the top's registers in this mode too, so each
# group keeps the earliest arrival that the top guarantees in the functional
# mode (ps after the reference pin).
set top_minimum {
  {rst_n}                                                                            60
  {req_valid req_tag* req_vpn* req_asid* req_root* req_access* req_nocache}          35
  {pte_req_ready pte_rsp_valid pte_rsp_walker* pte_rsp_data* pte_rsp_done
   pte_done_ready}                                                                   40
  {inv_valid inv_kind* inv_asid* inv_vpn*}                                           60
  {scan_in*}                                                                         20
}
set grouped {}
foreach {ports minimum} $top_minimum {
  set_input_delay {*}$outside -min $minimum [get_ports $ports]
  foreach port [get_ports $ports] { lappend grouped [get_name $port] }
}
set others {}
foreach port $data_inputs {
  if {[get_name $port] ni $grouped} { lappend others $port }
}
set_input_delay  {*}$outside -min 0             $others
set_output_delay {*}$outside -max $tester_share [all_outputs]
set_output_delay {*}$outside -min 0             [all_outputs]
