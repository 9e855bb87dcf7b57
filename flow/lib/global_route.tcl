# Global routing and repair

source [file join [file dirname [info script]] common.tcl]
read_clocked_stage placement

# Route on grid cells, keeping a share of each layer's tracks for the detailed router
# A block may give one share for all its signal layers or pairs of layers and shares.
if {[llength $route_adjustment] == 1} {
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
} else {
    foreach {layers share} $route_adjustment {
        set_global_routing_layer_adjustment $layers $share
    }
}
set reports [file join [file dirname $::env(FLOW_OUTPUT)] reports]
file mkdir $reports
# A block that sets route_allow_congestion keeps a route whose demand passes the held-back share of
# some gcells, for detailed routing to settle
set overflow_option {}
if {[info exists route_allow_congestion] && $route_allow_congestion} {
    set overflow_option -allow_congestion
}
global_route -congestion_report_file [file join $reports congestion.rpt] -verbose {*}$overflow_option
estimate_parasitics -global_routing
report_slack "global route"

# Repair on the routes' wires, with the scan enable free for hold as after the tree
unset_case_analysis [get_ports $scan_enable]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_at route
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports congestion_repaired.rpt] {*}$overflow_option
check_placement
set_case_analysis 0 [get_ports $scan_enable]
estimate_parasitics -global_routing
report_slack "repaired"

save_stage
