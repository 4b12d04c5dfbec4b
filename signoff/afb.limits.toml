kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 1.2
max_delay_ns = 7.142

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.04, 0.21]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.04, 0.6]

[[timing.clock]]
name = ["core_clk", "fabric_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.04, 0.21]

[[timing.port]]
name = "aes_line*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "madi*"
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "rtr_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["ahb_*", "rst_fabric_n"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_lane_load_pct"
max = 50

[[goal]]
figure = "bench_router_latency_cycles"
max = 4

[[goal]]
figure = "die_area_um2"
max = 2295272
