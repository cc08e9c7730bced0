# refit_slice_8533: the specification's limits for the hardened slice of the LPDDR5X-8533 grade
# (core clock 1,066.7 MHz; hold uncertainty and data transition of the next stepping)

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
max_slew_ns = 0.110                # data transition of the next stepping

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]    # hold 10 ps (next stepping), setup 30 ps

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9375                 # LPDDR5X-8533 command clock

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
figure = "die_area_um2"            # the release 1.0 slice outline, 180.198 x 91.80 um
max = 16543
