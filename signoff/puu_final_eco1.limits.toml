# Yarmouth-PUU, final revision with ECO 1 (quality in the output word): the specification's limits, unchanged by the ECO
kind = "block"
kit = "ihp-sg13g2"
cells = 210000                  # ceiling: twice the estimate of 105000

[limits]
ir_drop_pct = 1.5               # 18 mV on each rail: the block's half of the 36 mV, the rest is the chip's

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.666            # crossings and asynchronous inputs: one core period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "host_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"                      # clocks, resets and scan pins
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_cycles_per_tile"   # FIGURE cycles_per_tile, workload run: 8 lanes, 5 steps
max = 1450

[[goal]]
figure = "die_area_um2"            # outline frozen at RTL freeze: 2,460 x 1,760 um, 1.398:1
max = 4329600
