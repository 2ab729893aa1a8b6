# ============================================================================
# korat_ptw_b1.toml  Sign-off configuration of the B1 top
# ============================================================================

include = ["signoff/korat_ptw_b0.limits.toml", "signoff/korat_ptw_b0.common.toml"]
design  = "build/eco_b0/a1/src/designs/korat_ptw_b0.json"

# B0's build folder. B1 is the B0 database of that folder with change 2
# and the B1 slice.
[vars]
flow        = "build/flow_b0"
slice_views = "build/flow_b0/ptw_slice/a1/final"

[files]
synth = "$flow/korat_ptw/a1/synth/korat_ptw.v"
def   = "$flow/korat_ptw/a1/final/korat_ptw.def"
gds   = "$flow/korat_ptw/a1/final/korat_ptw.gds"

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
name   = "ptw_slice"
lef    = "$slice_views/ptw_slice.lef"
gds    = "$slice_views/ptw_slice.gds"
lib    = { slow = "$slice_views/ptw_slice_slow.lib", typical = "$slice_views/ptw_slice_typical.lib", fast = "$slice_views/ptw_slice_fast.lib" }
report = "build/signoff/ptw_slice_b1/report.json"

# ============================================================================
# Clock-domain crossings of the change
# ============================================================================
# The POISON register is the spare flop spare_153_sdfhx1 of B0's
# layout, u_regs.poison in the patched RTL, as the ECO cell report of change
# 2 names it. The check reads the routed netlist.
[[crossing]]
scheme = "qualified"
from   = ["u_regs.request_hold"]
to     = ["spare_153_sdfhx1"]
reason = "the POISON clear reads the held address, write flag and write data while the synchronized request is up, as the L2_ERROR clear does"

# ============================================================================
# Metal-only change
# ============================================================================
[frozen]
start  = "$flow/korat_ptw/final/korat_ptw.def"
keep   = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "Change 2 reconnects spare cells of the B0 layout with metal only, and the slices are the B1 slice of the same outline and pins"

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
