# =============================================================================
# stages.mk  Inputs of the slice's stages, B0
# =============================================================================

SLICE_FLOORPLAN += flow/ptw_slice/config.mk
SLICE_CTS += flow/scripts/cts_post_1ghz.tcl flow/scripts/scan_restitch.tcl
