# ============================================================================
# ptw_slice_c0.toml  Sign-off configuration of the C0 slice
# ============================================================================

include = ["signoff/ptw_slice_c0.limits.toml", "signoff/ptw_slice_c0.common.toml"]
design  = "designs/ptw_slice_c0.json"

# C0's build folder
[vars]
flow = "build/flow_c0"

[files]
synth = "$flow/ptw_slice/synth/ptw_slice.v"
def   = "$flow/ptw_slice/final/ptw_slice.def"
gds   = "$flow/ptw_slice/final/ptw_slice.gds"
