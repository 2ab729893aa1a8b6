# =============================================================================
# top_final_report.tcl  Slack at both corners on extracted wires
# =============================================================================

source $::env(FLOW_SCRIPTS)/top_report.tcl

# The flow's own report reads the SPEF once for all corners, which leaves
# fast-corner hold a few ps away from sign-off. Each corner reads it here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
top_stage_report final
