# =============================================================================
# handoff_sdc.tcl  One mode's constraints at one corner, as signed off
# =============================================================================
# The port budgets name the register nearest the mean clock arrival, and
# that register differs from corner to corner. A session therefore loads one
# corner, reads the parasitics ahead of the constraints as sign-off does, and
# writes them with the register resolved.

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
foreach macro $::env(VIEW_MACROS) {
  read_liberty $lib_dir/$macro.lib
}
foreach block $::env(VIEW_BLOCKS) {
  read_liberty ${block}_$corner.lib
}

# -----------------------------------------------------------------------------
# Routed block
# -----------------------------------------------------------------------------
read_db   $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Sign-off reads the constraints without the flow's settings, so scan_en is
# held by case analysis in both modes and the inputs keep their driving cell.
unset -nocomplain ::env(FLOW_SCAN_FREE) ::env(VIEW_NO_DRIVER)
set ::clock_tree_built 1
read_sdc  $::env(VIEW_SDC)

write_sdc -no_timestamp $::env(VIEW_OUT)
