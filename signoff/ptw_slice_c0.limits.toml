# ptw_slice_c0: limits of the slice in C0, B0 with its 128x64 arrays in the
# register-file macro; the Korat-PTW specification's limits with a smaller outline
# and a power ceiling

kind = "block"
kit  = "asap7"

# Planned size of one slice is 22,000 cells; the ceiling is twice that.
cells = 44000

[limits]
# The slice's share of the block's 3% per rail.
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 1.5

# Clocks. Setup uncertainty 35 ps, hold uncertainty 8 ps.
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# PDE hit latency, slice request port to next-table pointer.
[[goal]]
figure = "bench_pde_hit_cycles"
max    = 5

# Outline at the specification's 56% utilization, spares included: the six
# arrays take 482 um2 less than B0's, 7.7% below B0's 9,043 um2.
[[goal]]
figure = "die_area_um2"
max    = 8350

# Power no higher than release 1.0's 25.52 mW, as in B0, on the same bench run
# at the typical corner.
[[goal]]
figure = "power_mw"
max    = 25.52
