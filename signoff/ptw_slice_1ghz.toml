# ============================================================================
# ptw_slice_1ghz.toml  Sign-off configuration of the 1.0 GHz slice
# ============================================================================

include = ["signoff/ptw_slice_1ghz.limits.toml", "signoff/ptw_slice_1ghz.common.toml"]
design  = "designs/ptw_slice_1ghz.json"

# The grade's build folder
[vars]
flow = "build/flow_1ghz"

[files]
synth = "$flow/ptw_slice/synth/ptw_slice.v"
def   = "$flow/ptw_slice/final/ptw_slice.def"
gds   = "$flow/ptw_slice/final/ptw_slice.gds"
