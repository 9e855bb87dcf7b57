# Scheduler tile: the specification's limits
kind = "block"
kit = "asap7"

# planned 26,000 cells; ceiling at twice the estimate
cells = 52000

[limits]
# 3% at 1.25 times the peak workload's power is 2.4% at that power, shared 0.4% tile and 2.0% top
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, 850 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "func_voff"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

# scan shift clock, 100 MHz, on the same pin in scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]
