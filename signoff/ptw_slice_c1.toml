# ============================================================================
# ptw_slice_c1.toml  Sign-off configuration of the C1 slice
# ============================================================================

include = ["signoff/ptw_slice_c0.limits.toml", "signoff/ptw_slice_c0.common.toml"]
design  = "build/eco_c0/a1/src/designs/ptw_slice_c0.json"

# C0's build folder. C1 is the C0 database of that folder with change 1.
[vars]
flow = "build/flow_c0"

[files]
synth = "$flow/ptw_slice/a1/synth/ptw_slice.v"
def   = "$flow/ptw_slice/a1/final/ptw_slice.def"
gds   = "$flow/ptw_slice/a1/final/ptw_slice.gds"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------
[frozen]
start  = "$flow/ptw_slice/final/ptw_slice.def"
keep   = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "Change 1 reconnects four spare OR gates of the C0 layout with metal only"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
