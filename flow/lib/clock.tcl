# Clock tree and repair

source [file join [file dirname [info script]] common.tcl]
read_stage

# Build the tree, by the block's own script where it has one
if {![block_step clock]} {
    build_clock_tree $clock_max_skew
}

# Read the constraints again, so that the port budgets count from the tree's mean arrival
estimate_parasitics -placement
set clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Report the insertion delay that the top balances its flops to
foreach corner [lmap scene [sta::scenes] { $scene name }] {
    foreach clock [all_clocks] {
        puts [format "flow: %s %s mean insertion %.1f ps" [get_name $clock] $corner [mean_clock_arrival [get_name $clock] $corner]]
    }
}
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_slack "clock tree"

# Free the scan enable, so that shift paths get hold repair too
unset_case_analysis [get_ports $scan_enable]

# Repair setup, then hold, at both corners
repair_timing -setup -setup_margin $setup_margin
repair_hold_at tree
detailed_placement
check_placement
estimate_parasitics -placement
report_slack "repaired"
set_case_analysis 0 [get_ports $scan_enable]
report_slack "functional"

save_stage
