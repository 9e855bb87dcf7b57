# Detailed routing

source [file join [file dirname [info script]] common.tcl]
read_clocked_stage placement

# Route on the tracks along the global routes' guides
lassign [split $signal_layers -] bottom top
set reports [file join [file dirname $::env(FLOW_OUTPUT)] reports]
file mkdir $reports
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc [file join $reports route_drc.rpt]

# Count what the router left, and stop on a report that holds no marker this reading knows
set check [file join $reports route_check.rpt]
check_routes $check
set markers 0
set file [open $check]
foreach line [split [read $file] \n] {
    if {[string match "*violation type*" $line]} {
        incr markers
    }
}
close $file
if {$markers == 0 && [file size $check] > 0} {
    error "flow: $check is not empty but lists no marker"
}
puts "flow: router violations $markers"
puts "flow: antenna violations [check_antennas -report_file [file join $reports antenna.rpt]]"

save_stage
