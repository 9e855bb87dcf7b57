# Scheduler top: the specification's limits
kind = "block"
kit = "asap7"

# planned 16,000 cells of its own; ceiling at twice the estimate
cells = 32000

[limits]
# 3% at 1.25 times the peak workload's power is 2.4% at that power, shared 0.4% tile and 2.0% top
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 850 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "func_voff"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

# scan shift clock, 100 MHz, own pin
[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# dispatch in
[[timing.port]]
name = "disp_*"
modes = ["func", "func_voff"]
input_ns = [0.0, 0.530]

# credits back
[[timing.port]]
name = "crd_*"
modes = ["func", "func_voff"]
output_ns = [0.0, 0.530]

# issue out
[[timing.port]]
name = "iss_*"
modes = ["func", "func_voff"]
output_ns = [0.0, 0.470]

# completion wakeup from distant units
[[timing.port]]
name = "cpl_*"
modes = ["func", "func_voff"]
input_ns = [0.0, 0.590]

# six operations in per cycle, sustained on the peak workload
[[goal]]
figure = "bench_dispatched_per_cycle"
min = 6.0

# up to eight issued per cycle
[[goal]]
figure = "bench_peak_issued_per_cycle"
min = 8

# dispatch to issue with sources ready
[[goal]]
figure = "bench_dispatch_to_issue_cycles"
max = 7

# wakeup to request, within a half and between halves
[[goal]]
figure = "bench_wakeup_gap_same_half"
max = 1

[[goal]]
figure = "bench_wakeup_gap_cross_half"
max = 2

# outline at about 1.8:1 around four 83.4 um tiles at 52% utilization with 12 um channels:
# 374 um wide, at most 214 um tall (1.8:1 within 3%)
[[goal]]
figure = "die_area_um2"
max = 80000
