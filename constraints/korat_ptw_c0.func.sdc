# =============================================================================
# korat_ptw_c0.func.sdc  Top constraints, functional mode, C0
# =============================================================================
# Units are those of the ASAP7 libraries: ps and fF.

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
set clock_period 1176
set apb_period   10000

create_clock -name clk  -period $clock_period [get_ports clk]
create_clock -name pclk -period $apb_period   [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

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
# clk and pclk are asynchronous and meet only in the register handshake,
# whose request and acknowledge pass two-flop synchronizers while the data
# is held. Each crossing is bounded by one clk period, without clock
# latency, and has no hold check.
set_max_delay $clock_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay $clock_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# rst_n and presetn are asserted asynchronously and reach only the reset
# synchronizers, whose release is resynchronized. Their paths are bounded by
# one clk period and have no hold check.
set_max_delay $clock_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
set_input_delay 0 -clock clk  [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

proc budget {outside delay load inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay  {*}$outside -max $delay [get_ports $inputs]
    set_input_delay  {*}$outside -min 0      [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay [get_ports $outputs]
    set_output_delay {*}$outside -min 0      [get_ports $outputs]
    set_load $load [get_ports $outputs]
  }
}

# Core links, north edge, far side of the cluster
budget $clk_outside 588 10.0 \
  {core_req_valid* core_req_id* core_req_vpn* core_req_asid* core_req_root* core_req_access* core_rsp_ready*} \
  {core_req_ready* core_rsp_valid* core_rsp_id* core_rsp_ppn* core_rsp_size* core_rsp_perm* core_rsp_fault*}

# L2 link, south edge, abutting
budget $clk_outside 470 3.0 \
  {l2_req_ready l2_fill_valid l2_fill_id* l2_fill_data* l2_fill_error l2_fill_poison} \
  {l2_req_valid l2_req_id* l2_req_addr* l2_req_atomic l2_req_cmp* l2_req_data*}

# Shootdown link, west edge
budget $clk_outside 530 5.0 \
  {inv_req_valid inv_req_kind* inv_req_asid* inv_req_vpn*} \
  {inv_req_ready inv_done}

# APB, west edge, in pclk
budget $pclk_outside 4000 5.0 \
  {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} \
  {apb_prdata* apb_pready apb_pslverr}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Chains 0 to 23 shift on clk and chain 24 on pclk. They idle in this mode
# and keep the shootdown link's budget of the same edge.
for {set chain 0} {$chain < 24} {incr chain} {
  lappend clk_scan_in  "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
budget $clk_outside  530 5.0 $clk_scan_in   $clk_scan_out
budget $pclk_outside 530 5.0 {scan_in[24]} {scan_out[24]}

# Functional mode holds the scan enable low, so every flop takes its data
# input and the clock gates follow their own enables. The layout flow sets
# FLOW_SCAN_FREE and times scan_en as a plain input instead, so that shift
# paths get hold repair and the registers behind clock gates stay timed.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
  budget $clk_outside 530 5.0 {scan_en} {}

  # scan_en settles between shift and capture, which the tester spaces by
  # its 10 ns cycle, so its paths get eight clk periods. Without this its
  # tree of some 10,000 loads is repaired as if it switched every cycle.
  set_multicycle_path 8 -setup -from [get_ports scan_en]
  set_multicycle_path 7 -hold  -from [get_ports scan_en]

  # scan_en also reaches the pclk flops, where the clk to pclk bound above
  # would win over the multicycle and give its tree one clk period. These
  # paths get the same eight periods.
  set_max_delay [expr {8 * $clock_period}] -ignore_clock_latency \
    -from [get_ports scan_en] -to [get_clocks pclk]
} else {
  set_case_analysis 0 [get_ports scan_en]
}
