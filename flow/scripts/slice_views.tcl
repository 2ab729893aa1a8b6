# =============================================================================
# slice_views.tcl  Routed block abstract and one timing view
# =============================================================================
# A session loads one corner only. With several loaded, every view takes the
# slow clock-to-output, which hides hold misses at the top. The constraints
# are read without driving cells, which would count into every arc.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner  $::env(VIEW_CORNER)
set tag     [dict get {slow SS typical TT fast FF} $corner]

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
}

set macros fakeram7_128x64
if {[info exists ::env(ARRAY_MACRO)]} {
  set macros $::env(ARRAY_MACRO)
}
if {[info exists ::env(VIEW_MACROS)]} {
  set macros $::env(VIEW_MACROS)
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Hard blocks by their own view of this corner
if {[info exists ::env(VIEW_BLOCKS)]} {
  foreach block $::env(VIEW_BLOCKS) {
    read_liberty ${block}_$corner.lib
  }
}

# -----------------------------------------------------------------------------
# Routed block
# -----------------------------------------------------------------------------
read_db  $::env(VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

report_checks -path_delay max -format end -group_path_count 3 -digits 1
report_checks -path_delay min -format end -group_path_count 3 -digits 1

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(VIEW_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
