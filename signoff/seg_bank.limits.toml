# Hypostyle-SEG bank partition (seg_bank): the specification's limits.
# Port budgets are the project's own, in signoff/seg_bank.toml.
kind = "block"
kit = "asap7"

# Planned size: twice the estimate of 19,000 cells
cells = 38000

[limits]
# 0.5% of the 3% static IR budget is the partition's own
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
# Full-rate SRAM power, for IR analysis (estimate)
fakeram_256x128 = 3.0
fakeram_256x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
