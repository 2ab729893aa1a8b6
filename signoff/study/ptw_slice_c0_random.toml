# ============================================================================
# ptw_slice_c0_random.toml  Slice power of C0 on the random bench run
# ============================================================================

include = ["signoff/ptw_slice_c0.limits.toml", "signoff/ptw_slice_c0.common.toml"]
design  = "designs/ptw_slice_c0.json"

[vars]
flow = "build/flow_c0"

[files]
synth = "$flow/ptw_slice/synth/ptw_slice.v"
def   = "$flow/ptw_slice/final/ptw_slice.def"
gds   = "$flow/ptw_slice/final/ptw_slice.gds"

# C0 takes its power from the first bench run (test=hits)
[power]
workload = "test=random,seed=1"
