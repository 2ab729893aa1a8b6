# ============================================================================
# ptw_slice_random.toml  Slice power on the random bench run
# ============================================================================

include = ["signoff/ptw_slice.limits.toml", "signoff/ptw_slice.common.toml"]
design  = "designs/ptw_slice.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/ptw_slice/synth/ptw_slice.v"
def   = "$flow/ptw_slice/final/ptw_slice.def"
gds   = "$flow/ptw_slice/final/ptw_slice.gds"

# The release takes its power from the first bench run (test=hits)
[power]
workload = "test=random,seed=1"
