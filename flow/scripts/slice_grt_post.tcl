# =============================================================================
# slice_grt_post.tcl  Report after global route and repair
# =============================================================================

source $::env(FLOW_SCRIPTS)/slice_report.tcl

estimate_parasitics -global_routing
slice_stage_report grt
