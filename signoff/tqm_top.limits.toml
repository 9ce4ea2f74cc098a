kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.5

[timing]
max_slew_ns = 0.8
max_delay_ns = 8.695

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 25

[[timing.port]]
name = "obs*"
modes = ["func"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = "ref*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 4.2]

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_contexts"
min = 4
max = 6

[[goal]]
figure = "lane_msps_per_context"
value = "bench_lane_msps / bench_contexts"
min = 15.36
