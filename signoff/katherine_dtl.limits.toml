kind = "block"
kit = "asap7"
cells = 44000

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
ir_drop_pct = 1.75
clock_slew_ps = 45

[timing]
max_slew_ns = 0.075

[[timing.clock]]
name = "core_clk"
modes = ["func", "idle"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.0215]

[[timing.clock]]
name = "rd_clk"
modes = ["func", "idle"]
period_ns = 3.030
uncertainty_ns = [0.008, 0.091]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "rd_data*"
modes = ["func", "idle"]
input_ns = [0.0, 1.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rd_valid*"
modes = ["func", "idle"]
input_ns = [0.0, 1.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rd_sof*"
modes = ["func", "idle"]
input_ns = [0.0, 1.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cmd_*"
modes = ["func", "idle"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "out_*"
modes = ["func", "idle"]
output_ns = [0.0, 0.357]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "safety_flag*"
modes = ["func", "idle"]
output_ns = [0.0, 0.39]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_lane_fill_pct"
min = 94.0

# outline of six partitions in one row with channels of at most 10 um, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 275000
