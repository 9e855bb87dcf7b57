include = "signoff/sched_tile.limits.toml"
design = "designs/sched_tile.json"

# the timing audit traces every port of the tile in each mode, which took over an hour at the
# slow corner on a loaded machine
patience = 3

[files]
synth = "build/sched_tile/synth.v"
def = "build/sched_tile/final.def"
gds = "build/sched_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sched_tile_func.sdc"]
vars = { CLOCK_GRADE = "850" }

[[mode]]
name = "func_voff"
sdc = ["constraints/sched_tile_func_voff.sdc"]
vars = { CLOCK_GRADE = "850" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/sched_tile_scan_shift.sdc"]
vars = { CLOCK_GRADE = "850" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after the first global placement"

# the top's clock buffer drives the tile's clock pin
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# partition budgets of the plan, as fractions of the period
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3528]
output_ns = [0.0, 0.3528]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "wr_*"
input_ns = [0.0, 0.8232]

[[timing.port]]
name = "peer_*"
input_ns = [0.0, 0.5174]

[[timing.port]]
name = "bus_*"
output_ns = [0.0, 0.8702]

[[timing.port]]
name = "issue_*"
output_ns = [0.0, 0.6468]
