# =============================================================================
# stages.mk  Inputs of the top's stages, C0
# =============================================================================

TOP_FLOORPLAN += flow/korat_ptw/config.mk flow/korat_ptw_b0/config.mk flow/scripts/top_pdn_1ghz.tcl
TOP_CTS += flow/scripts/cts_post_1ghz.tcl flow/scripts/scan_restitch.tcl flow/scripts/array_clocks.tcl
