# Top first global placement

source [file join [file dirname [info script]] .. lib common.tcl]
read_stage

# Spread the cells by wire length alone, with the ports free on their edges
global_placement -skip_io -density $place_density

# Place the dispatch pins again over the cells that they feed, further apart
# At the floorplan the pin placer packs the dispatch pins at two tracks, 203 of the 486 in 20 um,
# and the router could not reach them through the cells below. Every other pin stays fixed.
set dispatch_pin_spacing 8
foreach port [[ord::get_db_block] getBTerms] {
    if {![string match disp_* [$port getName]]} {
        foreach pin [$port getBPins] {
            $pin setPlacementStatus FIRM
        }
    }
}
set_io_pin_constraint -region top:* -pin_names [lmap port [get_ports disp_*] { get_full_name $port }]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance $dispatch_pin_spacing -min_distance_in_tracks

# Report the spread of the dispatch pins
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_x {}
foreach port [get_ports disp_*] {
    foreach pin [[sta::sta_to_db_port $port] getBPins] {
        set box [$pin getBBox]
        lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
}
set pin_x [lsort -real $pin_x]
puts [format "flow: %d dispatch pins from x = %.1f to %.1f um, middle half from %.1f to %.1f um" \
    [llength $pin_x] [lindex $pin_x 0] [lindex $pin_x end] \
    [lindex $pin_x [expr {[llength $pin_x] / 4}]] [lindex $pin_x [expr {3 * [llength $pin_x] / 4}]]]

save_stage
