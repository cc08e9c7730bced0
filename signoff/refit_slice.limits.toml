# refit_slice: the specification's limits for the hardened slice partition

kind = "block"
kit = "asap7"
cells = 48000                      # twice the planned 24,000 cells of one slice

[limits]
ir_drop_pct = 1.0                  # the slice's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram_256x64 = 4.0, fakeram7_256x32 = 2.5 }

[timing]
max_slew_ns = 0.160

[[timing.clock]]
name = "*"
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[goal]]
figure = "bench_cycles_per_triangle"
max = 4.0

[[goal]]
figure = "bench_gather_hit_pct"
min = 84.0
max = 86.0

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze, 180.198 x 91.80 um from 53% starting utilization
max = 16543
