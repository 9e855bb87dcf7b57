include = "signoff/sched_top.limits.toml"
design = "designs/sched_top.json"

[files]
synth = "build/sched_top/synth.v"
def = "build/sched_top/final.def"
gds = "build/sched_top/final.gds"

[[macro]]
name = "sched_tile"
lef = "build/sched_tile/abstract/sched_tile.lef"
gds = "build/sched_tile/final.gds"
lib = { slow = "build/sched_tile/abstract/sched_tile_slow.lib", fast = "build/sched_tile/abstract/sched_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sched_top_func.sdc"]

[[mode]]
name = "func_voff"
sdc = ["constraints/sched_top_func_voff.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/sched_top_scan_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "func_voff"]
reason = "the core reset is asynchronous and enters the two-flop synchronizer of sched_reset_sync"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the top's own chains after the first global placement"
