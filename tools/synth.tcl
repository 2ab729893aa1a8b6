# =============================================================================
# synth.tcl  Synthesis of one level at the slow corner
# =============================================================================
# Usage: gatesyn tools/synth.tcl TOP OUT_DIR SDC RTL_FILES...

lassign $argv top out_dir sdc
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vt_order {R L SL}
if {[info exists ::env(SYNTH_VT)]} {
  set vt_order $::env(SYNTH_VT)
}

set liberty {}
foreach vt $vt_order {
  lappend liberty \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
}

# Macros come last because the first file sets the time unit. A hardened
# block enters by its slow timing view.
set array_macro fakeram7_128x64
if {[info exists ::env(ARRAY_MACRO)]} {
  set array_macro $::env(ARRAY_MACRO)
}
lappend liberty $lib_dir/$array_macro.lib $lib_dir/fakeram7_64x256.lib
if {[info exists ::env(SYNTH_BLOCK_LIBS)]} {
  lappend liberty {*}$::env(SYNTH_BLOCK_LIBS)
}

set_thread_count 8
read_liberty -cache $out_dir/liberty_cache $liberty

# -----------------------------------------------------------------------------
# Cell choice
# -----------------------------------------------------------------------------
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan flops are swapped in
# after the floorplan, so only DFFHQN* flops may be mapped.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  DFFHQx4*
  DFFLQ*
  DHL*
  DLL*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Leaky twins count as larger so that SLVT goes only where time needs it
set slvt_price 0.08
if {[info exists ::env(SYNTH_LEAK_PRICE)]} {
  set slvt_price $::env(SYNTH_LEAK_PRICE)
}
# Aim short of the period, because synthesis otherwise spends every spare
# picosecond on area and leaves nothing for placement and the clock tree
set period_aim 0.945
if {[info exists ::env(SYNTH_AIM)]} {
  set period_aim $::env(SYNTH_AIM)
}
set_layout_estimate -figures [list leak_price $slvt_price aim $period_aim]

# -----------------------------------------------------------------------------
# Registers and names
# -----------------------------------------------------------------------------
# Registers keep their names, polarity and count so that sign-off's RTL
# check and the equivalence check can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# -----------------------------------------------------------------------------
# Read and constrain
# -----------------------------------------------------------------------------
set_reset_inputs [dict get {ptw_slice rst_n korat_ptw {rst_n presetn}} $top]
read_rtl -top $top {*}$rtl_files
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# -----------------------------------------------------------------------------
# Synthesize
# -----------------------------------------------------------------------------
synthesize -effort medium -stages $out_dir/stages

report_results
report_cell_usage -flat
report_checks -path_count 20 -group_path_count 20
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv
write_netlist -flat $out_dir/$top.v

set estimate [open $out_dir/synth_estimate.txt w]
puts $estimate [report_estimate -path_count 4]
close $estimate
