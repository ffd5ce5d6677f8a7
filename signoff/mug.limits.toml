kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "fb_*"
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["cmd_*", "res_*"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "vec_*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "s_axil_*"
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 5.0
macro_mw.fakeram_256x128 = 8.0

[[goal]]
figure = "bench_gram_lanes"
min = 2
max = 8

[[goal]]
figure = "group_lane_cycles"
value = "bench_group_cycles * bench_gram_lanes"
max = 2600

# outline frozen at RTL freeze: 243.00 x 182.25 um, 4:3, 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 44286
max = 44288

# power recovery on the locked workload: 9% below release 1.0.1 (87.97 mW at TT)
[[goal]]
figure = "power_mw"
max = 80
