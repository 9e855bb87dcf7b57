# Top repairs on the routed layout

# Time the routed wires in the functional mode
read_clocked_constraints routing

# Note the cells of the routed layout, which stay where they are
set block [ord::get_db_block]
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] 1
}

# Find the nets that break a slew or load limit on the routed wires, in the functional mode and
# with the scan controls free
# The global route stage repairs with scan_mode held at 0 by case analysis, which leaves the
# scan_mode net itself (clock mux select and clamp enable) and the tiles' scan outputs unrepaired.
set reports [file join [file dirname $::env(FLOW_OUTPUT)] reports]
file mkdir $reports
set broken {}
foreach {mode free} {functional {} scan_free {scan_mode scan_en scan_clk}} {
    if {[llength $free] > 0} {
        unset_case_analysis [get_ports $free]
    }
    set listing [file join $reports eco_limits_$mode.rpt]
    report_check_types -max_slew -max_capacitance -violators > $listing
    set file [open $listing]
    foreach line [split [read $file] \n] {
        if {[string match "*(VIOLATED)*" $line]} {
            set pin [get_pins -quiet [lindex $line 0]]
            if {$pin ne ""} {
                dict set broken [get_full_name [get_nets -of_objects $pin]] 1
            }
        }
    }
    close $file
    puts "flow: [dict size $broken] nets over a slew or load limit after the $mode listing"
}

# Repair those nets alone
# A repair of every net on the routed wires added 5,930 buffers and overflowed the global route.
set held {}
foreach net [get_nets *] {
    if {![dict exists $broken [get_full_name $net]]} {
        lappend held $net
    }
}
set_dont_touch $held
global_route -start_incremental
repair_limits
unset_dont_touch $held

# Buffer every port that still meets logic directly
set port_buffer_scope *
source [file join $block_dir port_buffers.tcl]

# Repair the last setup and hold misses on the routed wires, where the settings ask for it
# The global route's estimate and the extracted wires disagree by some picoseconds, so a layout that
# met both at global route can end with a few ends that miss. Cells that the repair sizes are
# noted with the new ones, so that they move and their nets are routed again.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
if {$eco_timing_repair} {
    unset_case_analysis [get_ports $scan_enable]
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_hold $eco_hold_margin 1
    set_case_analysis 0 [get_ports $scan_enable]
    report_slack "timing repair"
}

# Legalize the new and resized cells alone
set fixed {}
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $routed [$inst getName]] || [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
        lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}
puts "flow: [llength $added] cells added"
detailed_placement
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
check_placement

# Route the nets of the new cells again, their old wires removed
set changed {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $changed [$net getName]]} {
            dict set changed [$net getName] 1
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
}
puts "flow: [dict size $changed] nets routed again"
global_route -end_incremental
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top

# Count what the router left
set check [file join $reports eco_route_check.rpt]
check_routes $check
set markers 0
set file [open $check]
foreach line [split [read $file] \n] {
    if {[string match "*violation type*" $line]} {
        incr markers
    }
}
close $file
puts "flow: router violations $markers after the changes"
