# =============================================================================
# korat_ptw_c0.shift.sdc  Top constraints, scan shift, C0
# =============================================================================
# Units are those of the ASAP7 libraries: ps and fF.

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
set shift_period 10000

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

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

# The SRAMs and the register file have a typical view only, so they carry 10%
# each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]

# -----------------------------------------------------------------------------
# Drivers
# -----------------------------------------------------------------------------
if {![info exists ::env(VIEW_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------
# The clk and pclk chains are apart, and functional crossings pass the
# two-flop synchronizers of the register handshake. Each crossing is bounded
# by one shift period, without clock latency, and has no hold check.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# rst_n and presetn reach only the reset synchronizers, asynchronously.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
set_input_delay 0 -clock clk  [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The tester takes 40% of the shift period on each side.
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

proc budget {outside inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay  {*}$outside -max 4000 [get_ports $inputs]
    set_input_delay  {*}$outside -min 0    [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max 4000 [get_ports $outputs]
    set_output_delay {*}$outside -min 0    [get_ports $outputs]
    set_load 5.0 [get_ports $outputs]
  }
}

# Core links
budget $clk_outside \
  {core_req_valid* core_req_id* core_req_vpn* core_req_asid* core_req_root* core_req_access* core_rsp_ready*} \
  {core_req_ready* core_rsp_valid* core_rsp_id* core_rsp_ppn* core_rsp_size* core_rsp_perm* core_rsp_fault*}

# L2 link
budget $clk_outside \
  {l2_req_ready l2_fill_valid l2_fill_id* l2_fill_data* l2_fill_error l2_fill_poison} \
  {l2_req_valid l2_req_id* l2_req_addr* l2_req_atomic l2_req_cmp* l2_req_data*}

# Shootdown link
budget $clk_outside {inv_req_valid inv_req_kind* inv_req_asid* inv_req_vpn*} {inv_req_ready inv_done}

# APB
budget $pclk_outside {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} {apb_prdata* apb_pready apb_pslverr}

# Scan chains, 0 to 23 on clk and 24 on pclk
for {set chain 0} {$chain < 24} {incr chain} {
  lappend clk_scan_in  "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
budget $clk_outside  $clk_scan_in   $clk_scan_out
budget $pclk_outside {scan_in[24]} {scan_out[24]}
