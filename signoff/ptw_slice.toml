# ============================================================================
# ptw_slice.toml  Sign-off configuration of the slice partition
# ============================================================================

include = ["signoff/ptw_slice.limits.toml", "signoff/ptw_slice.common.toml"]
design  = "designs/ptw_slice.json"

# The flow's build folder
[vars]
flow = "build/flow"

[files]
synth = "$flow/ptw_slice/synth/ptw_slice.v"
def   = "$flow/ptw_slice/final/ptw_slice.def"
gds   = "$flow/ptw_slice/final/ptw_slice.gds"
