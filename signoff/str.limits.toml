# Cassiabark-STR sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size is about 32,000 cells; this ceiling is twice that
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# samples from the adjacent front end, measured from the clock pin
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
against = "pin"

# symbols to the equalizer, measured from the clock pin
[[timing.port]]
name = ["sym_*"]
modes = ["func"]
output_ns = [0.0, 3.3]
against = "pin"

# register interface on the divided clock
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

# tester budget for every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# clock drivers
[[timing.port]]
name = ["clk", "axi_clk"]
driver = "sg13g2_buf_8"

# drivers and loads of every other port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# throughput of one search pass at the slowest lane step
[[goal]]
figure = "bench_pass_cycles"
max = 28000

# outline fixed at RTL freeze from 54% utilization: 3,321.12 x 1,670.76 um die
[[goal]]
figure = "die_area_um2"
max = 5549000
