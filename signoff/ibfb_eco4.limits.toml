kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling, twice the planned 31,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.944
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# PORTS
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "slice_data*"
modes = ["func"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = "rev_marker"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "kick_*"
modes = ["func"]
output_ns = [0.0, 2.8]

[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "reg_we"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 10.0]

# GOALS
[[goal]]
figure = "bench_kick_slices_per_turn"
min = 1024

[[goal]]
figure = "bench_kick_latency_cycles"
max = 16

# OUTLINE
# Fixed at RTL freeze: die 2,419.20 x 604.80 um, 4:1, from 54% starting
# utilization
[[goal]]
figure = "die_area_um2"
min = 1463000
max = 1463300
