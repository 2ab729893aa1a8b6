# ============================================================================
# ptw_slice_b0.toml  Sign-off configuration of the B0 slice
# ============================================================================

include = ["signoff/ptw_slice_b0.limits.toml", "signoff/ptw_slice_b0.common.toml"]
design  = "designs/ptw_slice_b0.json"

# B0's build folder
[vars]
flow = "build/flow_b0"

[files]
synth = "$flow/ptw_slice/synth/ptw_slice.v"
def   = "$flow/ptw_slice/final/ptw_slice.def"
gds   = "$flow/ptw_slice/final/ptw_slice.gds"
