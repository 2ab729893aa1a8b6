# =============================================================================
# top_route_pre.tcl  Filler cells ahead of detailed route
# =============================================================================

# Fillers go in before the router, so that no cell added later can sit
# against a finished wire.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
