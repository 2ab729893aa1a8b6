# =============================================================================
# ptw_slice_c0.func.sdc  Slice constraints, functional mode, C0
# =============================================================================
# Units are those of the ASAP7 libraries: ps and fF.

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
set clock_period 1176

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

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
# The slice's west edge abuts the top's interface strip, so its ports see
# a short wire and the top's own buffers.
if {![info exists ::env(VIEW_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3.0 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Every boundary path shares one period between the top and the slice. The
# top gets 60% (706 ps) for its register, its arbitration and the strip, and
# the slice 40% (470 ps) for its port logic, less uncertainty and setup.
set outside   [at_mean_arrival clk]
set top_share 706

proc slice_budget {inputs outputs {top_minimum 0}} {
  upvar outside outside top_share top_share
  if {[llength $inputs]} {
    set_input_delay  {*}$outside -max $top_share   [get_ports $inputs]
    set_input_delay  {*}$outside -min $top_minimum [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $top_share [get_ports $outputs]
    set_output_delay {*}$outside -min 0          [get_ports $outputs]
  }
}

# Each input group gets the earliest arrival that the top guarantees after
# its tree is built (the third argument, in ps after the reference pin).
# Without it, every input bit of the slice carries a hold chain.

# Reset, already synchronous to clk at the top
slice_budget {rst_n} {} 60

# Dispatch from the miss-status table
slice_budget {req_valid req_tag* req_vpn* req_asid* req_root* req_access* req_nocache} \
             {req_ready} 35

# PTE reads to the back end and their results
slice_budget {pte_req_ready pte_rsp_valid pte_rsp_walker* pte_rsp_data* pte_rsp_done} \
             {pte_req_valid pte_req_tag* pte_req_walker* pte_req_level* pte_req_addr*
              pte_req_access* pte_req_perm* pte_req_cached pte_req_nocache} 40

# Walks that end in the slice
slice_budget {pte_done_ready} {pte_done_valid pte_done_tag*} 40

# Invalidation
slice_budget {inv_valid inv_kind* inv_asid* inv_vpn*} {inv_ready inv_ack} 60

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# The scan inputs come from the top's scan ports, whose own budget of 530 ps
# at the top reaches the slice pins up to about 725 ps after the reference.
# They idle in this mode, so they get that arrival rather than the top's
# share of the link budget.
set_input_delay  {*}$outside -max 750 [get_ports scan_in*]
set_input_delay  {*}$outside -min 20  [get_ports scan_in*]
slice_budget {} {scan_out*}

# Functional mode holds the scan enable low, so every flop takes its data
# input and the clock gates follow their own enables. The layout flow sets
# FLOW_SCAN_FREE and times scan_en as a plain input instead, so that shift
# paths get hold repair and the registers behind clock gates stay timed.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
  slice_budget {scan_en} {}
} else {
  set_case_analysis 0 [get_ports scan_en]
}
