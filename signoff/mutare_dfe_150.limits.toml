# specification limits of the 150 MHz grade
kind = "block"
kit = "ihp-sg13g2"
# twice the planned 32,000 cells
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# crossings and asynchronous inputs
max_delay_ns = 6.666

[[timing.clock]]
name = ["eq_clk"]
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["eq_clk", "hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = ["eq_clk", "hclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# 128 symbols in 556 cycles at 150 MHz
[[goal]]
figure = "bench_throughput_msym_s"
min = 34.5

# outline fixed at rtl freeze: 4:1, 53% utilization
[[goal]]
figure = "die_area_um2"
max = 3146834
