include = "signoff/sched_tile.limits.toml"
design = "designs/sched_tile.json"

[files]
synth = "build/sched_tile/synth.v"
def = "build/sched_tile/final.def"
gds = "build/sched_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sched_tile_func.sdc"]

[[mode]]
name = "func_voff"
sdc = ["constraints/sched_tile_func_voff.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/sched_tile_scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after the first global placement"
