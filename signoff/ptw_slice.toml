# ============================================================================
# ptw_slice.toml  Sign-off configuration of the slice partition
# ============================================================================

include = "signoff/ptw_slice.limits.toml"
design  = "designs/ptw_slice.json"

[files]
synth = "build/flow/ptw_slice/synth/ptw_slice.v"
def   = "build/flow/ptw_slice/final/ptw_slice.def"
gds   = "build/flow/ptw_slice/final/ptw_slice.gds"

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
