# =============================================================================
# top_grt_post.tcl  Repair on global routes and report
# =============================================================================

source $::env(FLOW_SCRIPTS)/top_report.tcl

estimate_parasitics -global_routing
top_stage_report grt_routed

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# The flow's own repair here pads hold ends that already meet the margin, so
# it is skipped and this one runs instead. The guides are written again for
# the nets that it changed.
global_route -start_incremental
repair_design_helper
repair_timing_helper -hold_missed_only
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
top_stage_report grt
