# Top paths

# Report the worst path of a group and print its slack
proc report_group {label args} {
    set paths [find_timing_paths -path_delay max {*}$args]
    if {![llength $paths]} {
        puts "flow: $label no path"
        return
    }
    puts "flow: $label setup slack [format %.1f [get_property [lindex $paths 0] slack]] ps"
    report_checks -path_delay max {*}$args -format full_clock_expanded -fields {fanout cap slew} -digits 1
}

# Wakeup loop in each half, tile bus pins through the top and its clamps to the peers
foreach {half tiles} {east {0 1 2 3} west {4 5 6 7}} {
    set buses [get_pins [lmap tile $tiles { string cat u_tile_$tile/bus_* }]]
    set peers [get_pins [lmap tile $tiles { string cat u_tile_$tile/peer_* }]]
    report_group "wakeup loop $half" -through $buses -to $peers
}

# Dispatch stage into the tiles' write ports
report_group "write ports" -to [get_pins u_tile_*/wr_*]

# Other-half and completion registers into the tiles
report_group "far buses" -to [get_pins {u_tile_*/far_* u_tile_*/cpl_*}]

# Issue words from the tiles to the output registers
report_group "issue words" -through [get_pins u_tile_*/issue_*]
