# Top global routing and repair

source [file join [file dirname [info script]] .. lib common.tcl]
read_clocked_stage placement

# Route on grid cells, keeping a share of each layer's tracks for the detailed router
foreach {layers share} $route_adjustment {
    set_global_routing_layer_adjustment $layers $share
}
set reports [file join [file dirname $::env(FLOW_OUTPUT)] reports]
file mkdir $reports
set overflow_option [expr {$route_allow_congestion ? "-allow_congestion" : ""}]
global_route -congestion_report_file [file join $reports congestion.rpt] -verbose {*}$overflow_option
estimate_parasitics -global_routing
report_slack "global route"

# Repair timing on the routes' wires, with the scan enable free for hold as after the tree
# Slew and load are left to the ECO stage, which repairs only the nets over a limit. A design repair
# here buffered 13,907 nets that run over the tiles, for the router's own rule on edges that
# neighbours throw, which no limit of the block asks for, and took setup from -240.7 to -452.4 ps.
unset_case_analysis [get_ports $scan_enable]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
if {$route_power_recovery > 0} {
    repair_timing -recover_power $route_power_recovery
}
repair_hold_at route
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports congestion_repaired.rpt] {*}$overflow_option
check_placement
set_case_analysis 0 [get_ports $scan_enable]
estimate_parasitics -global_routing
report_slack "repaired"

save_stage
