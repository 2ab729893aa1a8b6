# =============================================================================
# write_views.tcl  Abstract and one timing view of a placed block
# =============================================================================
# One session writes one corner, because with several corners loaded every
# view takes the slow clock-to-output and hides hold at the top. The SDC is
# read without driving cells, which would otherwise count into every arc.

set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set corner    $::env(VIEW_CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

foreach vt {R L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_*.lib*]
  }
}
foreach macro $::env(VIEW_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# The top's own tree drives the clock pin, so the model starts at zero.
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
