include = ["signoff/sched_top.limits.toml", "flow/sched_top/bumps.toml"]
design = "designs/sched_top.json"

# the timing audit traces every port in each mode, as long as the tile's or longer
patience = 3

# the layout to judge; "-D layout=global_route" times the global-routed top while it is not routed
[vars]
layout = "final"

[files]
synth = "build/sched_top/synth.v"
def = "build/sched_top/$layout.def"
gds = "build/sched_top/final.gds"

[[macro]]
name = "sched_tile"
lef = "build/sched_tile/abstract/sched_tile.lef"
gds = "build/sched_tile/final.gds"
lib = { slow = "build/sched_tile/abstract/sched_tile_slow.lib", typical = "build/sched_tile/abstract/sched_tile_typical.lib", fast = "build/sched_tile/abstract/sched_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sched_top_func.sdc"]
vars = { CLOCK_GRADE = "850" }

[[mode]]
name = "func_voff"
sdc = ["constraints/sched_top_func_voff.sdc"]
vars = { CLOCK_GRADE = "850" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/sched_top_scan_shift.sdc"]
vars = { CLOCK_GRADE = "850" }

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

# a neighbouring unit's mid-size buffer drives every input, and each output sees one such buffer and 20 um of wire
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan ports in the functional modes, a tenth of a period each way
[[timing.port]]
name = "scan_*"
modes = ["func", "func_voff"]
input_ns = [0.0, 0.118]
output_ns = [0.0, 0.118]

# the tester holds and samples every port at the shift clock
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# bit 79 marks a configuration packet, which only slot 5 carries
[[allow]]
what = "unread_input"
names = ["disp_op[79]", "disp_op[159]", "disp_op[239]", "disp_op[319]", "disp_op[399]"]
reason = "bit 79 of an operation marks a configuration packet, which only slot 5, the configuration slot, carries, so slots 0 to 4 never read it"
