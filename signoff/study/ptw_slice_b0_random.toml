# ============================================================================
# ptw_slice_b0_random.toml  Slice power of B0 on the random bench run
# ============================================================================

include = ["signoff/ptw_slice_b0.limits.toml", "signoff/ptw_slice_b0.common.toml"]
design  = "designs/ptw_slice_b0.json"

[vars]
flow = "build/flow_b0"

[files]
synth = "$flow/ptw_slice/synth/ptw_slice.v"
def   = "$flow/ptw_slice/final/ptw_slice.def"
gds   = "$flow/ptw_slice/final/ptw_slice.gds"

# B0 takes its power from the first bench run (test=hits)
[power]
workload = "test=random,seed=1"
