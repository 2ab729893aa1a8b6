# ptw_slice_1ghz: the 1.0 GHz speed grade of ptw_slice; the Korat-PTW specification's limits with clk at 1.0 GHz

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

# The specification's macro power (1.5 mW per 128x64, 3 mW per 64x256 at 850 MHz), scaled with the clock to 1.0 GHz.
[power.macro_mw]
fakeram7_128x64 = 1.77

# Clocks. clk at 1.0 GHz; setup uncertainty 35 ps, hold uncertainty 8 ps.
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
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

# Outline at the specification's 56% utilization, spares included: about
# 4,980 um2 of cells, taps and SRAMs over 8,900 um2 of core, with its inset.
[[goal]]
figure = "die_area_um2"
max    = 9450
