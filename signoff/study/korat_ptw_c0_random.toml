# ============================================================================
# korat_ptw_c0_random.toml  Top power of C0 on the random bench run
# ============================================================================

include = ["signoff/korat_ptw_c0.limits.toml", "signoff/korat_ptw_c0.common.toml"]
design  = "designs/korat_ptw_c0.json"

[vars]
flow        = "build/flow_c0"
slice_views = "build/flow_c0/ptw_slice/final"

[files]
synth = "$flow/korat_ptw/synth/korat_ptw.v"
def   = "$flow/korat_ptw/final/korat_ptw.def"
gds   = "$flow/korat_ptw/final/korat_ptw.gds"

# C0 takes its power from the workload run
[power]
workload = "test=random,seed=1"

# Each slice counts with C0's own random run (14.682 mW, run Z16). A
# power-only run of the slice lists no GDS among its inputs, so the top
# cannot find it as a level and its figure is given here.
[power.macro_mw]
ptw_slice = 14.682

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "ptw_slice"
lef   = "$slice_views/ptw_slice.lef"
gds   = "$flow/ptw_slice/final/ptw_slice.gds"
lib   = { slow = "$slice_views/ptw_slice_slow.lib", typical = "$slice_views/ptw_slice_typical.lib", fast = "$slice_views/ptw_slice_fast.lib" }

# ============================================================================
# Unread inputs of A0
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["l2_fill_poison"]
reason = "A0 ignores the poison bit, which the L2 reports only from its next stepping; the A1 metal change connects it"
