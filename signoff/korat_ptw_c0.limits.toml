# korat_ptw_c0: limits of the top in C0, B0 with its 128x64 arrays in the
# register-file macro; the Korat-PTW specification's limits with a smaller outline
# and a power ceiling

kind = "block"
kit  = "asap7"

# Planned size of this level's own logic is 17,000 cells; the ceiling is twice that.
cells = 34000

[limits]
# 3% per rail for the block, shared as 2% at the top and 1% in each slice.
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeregfile_128x64 = 1.5
fakeram7_64x256    = 3.0

# Clocks. Setup uncertainty 35 ps, hold uncertainty 8 ps.
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets in the functional mode.
[[timing.port]]
name      = ["core_*"]
modes     = ["func"]
input_ns  = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["l2_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name      = ["inv_*"]
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Port budgets in scan shift, 40% of the 10 ns tester period on each side.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Sustained throughput: core responses per 100 cycles, two sequential streams,
# upper levels cached and leaf sectors resident (up to two walks per cycle).
[[goal]]
figure = "bench_walks_per_100_cycles"
min    = 190

# Outline at the specification's 56% utilization, spares included, at about
# 1.30:1 with the slices on their grid: the 25 arrays take 2,006 um2 less than
# B0's, 4.6% below B0's 56,912 um2.
[[goal]]
figure = "die_area_um2"
max    = 54300

# Power, the four slices included, no higher than release 1.0's 129.41 mW, as
# in B0, on the same bench run at the typical corner.
[[goal]]
figure = "power_mw"
max    = 129.41
