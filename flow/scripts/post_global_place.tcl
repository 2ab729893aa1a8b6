# =============================================================================
# post_global_place.tcl  Spares, then scan stitch by location
# =============================================================================

source $::env(FLOW_SCRIPTS)/spares.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
