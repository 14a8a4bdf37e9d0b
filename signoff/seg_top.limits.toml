# Hypostyle-SEG top level (seg_top): the specification's limits.
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: twice the estimate of 14,000 cells
cells = 28000

# axi_clk is divided outside from the source of clk, with rising edges aligned
related_clocks = [["clk", "axi_clk"]]

[limits]
# Static IR drop: 3% per rail in all, 2.5% of it at the top and 0.5% inside a partition
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
# Full-rate SRAM power, for IR analysis (estimate)
fakeram7_256x32 = 0.8

# Clocks, by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.88236
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ingress port, west edge: 424 ps (45%)
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

# Egress and credit return, east edge: 612 ps (65%)
[[timing.port]]
name = "eg_*"
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

# AXI-Lite, north edge: 753 ps (40% of the axi_clk period)
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.753]
output_ns = [0.0, 0.753]

# Scan shift: every port at 40% of the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained workload: one cell copy out per cycle, one ingress beat accepted per cycle
[[goal]]
figure = "bench_copy_rate_pct"
min = 99.0

[[goal]]
figure = "bench_ingress_rate_pct"
min = 99.0
