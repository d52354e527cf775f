kind = "block"
kit = "asap7"
cells = 96000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 0.75
clock_slew_ps = 45

[timing]
max_slew_ns = 0.075

[[timing.clock]]
name = "core_clk"
modes = ["func", "idle"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.0215]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.5

# outline at 63% utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 36600
