# ============================================================================
# korat_ptw.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/korat_ptw.limits.toml"
design  = "designs/korat_ptw.json"

# The routed slice's views; CI points this at the placed slice's views
[vars]
slice_views = "build/flow/ptw_slice/final"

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
lef  = "$slice_views/ptw_slice.lef"
gds  = "build/flow/ptw_slice/final/ptw_slice.gds"
lib  = { slow = "$slice_views/ptw_slice_slow.lib", typical = "$slice_views/ptw_slice_typical.lib", fast = "$slice_views/ptw_slice_fast.lib" }

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/korat_ptw.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/korat_ptw.shift.sdc"]

# ============================================================================
# Ports outside the specification's budgets
# ============================================================================
# The scan ports idle in the functional mode and keep the shootdown link's
# budget there, since they share its west edge.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Clocks and the asynchronous resets, which carry no budget of their own
[[timing.port]]
name   = ["clk", "pclk", "rst_n", "presetn"]
modes  = ["func"]
driver = "BUFx4_ASAP7_75t_R"
