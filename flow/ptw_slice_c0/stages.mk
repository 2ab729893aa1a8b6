# =============================================================================
# stages.mk  Inputs of the slice's stages, C0
# =============================================================================

SLICE_FLOORPLAN += flow/ptw_slice/config.mk flow/ptw_slice_b0/config.mk
SLICE_CTS += flow/scripts/cts_post_1ghz.tcl flow/scripts/scan_restitch.tcl flow/scripts/array_clocks.tcl
