# Tile pins

# Put each interface on its edge
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}
set_io_pin_constraint -region top:* -pin_names [port_names {wr_*}]
set_io_pin_constraint -region bottom:* -pin_names [port_names {issue_*}]
set_io_pin_constraint -region right:* -pin_names [port_names {bus_* peer_* far_* cpl_*}]

# Put clock, reset, policy and scan in the middle third of the north edge. Reset and policy come from
# registers in the top's north strip, and the west edge of a tile in column 0 faces the block's outer
# edge, so the north edge gives the shortest wires in every column, mirrored or not.
set die [ord::get_die_area]
set width [expr {[lindex $die 2] - [lindex $die 0]}]
set first [expr {[lindex $die 0] + $width / 3}]
set last [expr {[lindex $die 0] + 2 * $width / 3}]
set_io_pin_constraint -region top:$first-$last -pin_names [port_names {clk rst policy scan_*}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
