# ============================================================================
# korat_ptw.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/korat_ptw.limits.toml"
design  = "designs/korat_ptw.json"

[files]
synth = "build/flow/korat_ptw/synth/korat_ptw.v"
def   = "build/flow/korat_ptw/final/korat_ptw.def"
gds   = "build/flow/korat_ptw/final/korat_ptw.gds"

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "ptw_slice"
lef  = "build/flow/ptw_slice/views/ptw_slice.lef"
gds  = "build/flow/ptw_slice/final/ptw_slice.gds"
lib  = { slow = "build/flow/ptw_slice/views/ptw_slice_slow.lib", fast = "build/flow/ptw_slice/views/ptw_slice_fast.lib" }
