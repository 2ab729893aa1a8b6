# ============================================================================
# ptw_slice_1ghz_a1.toml  Sign-off configuration of the 1.0 GHz A1 slice
# ============================================================================

include = ["signoff/ptw_slice_1ghz.limits.toml", "signoff/ptw_slice_1ghz.common.toml"]
design  = "build/eco_1ghz/a1/src/designs/ptw_slice_1ghz.json"

# The grade's build folder. A1 is the A0 database of that folder with change 1.
[vars]
flow = "build/flow_1ghz"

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
reason = "A1 change 1 reconnects four spare OR gates of the A0 layout with metal only"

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
