# Tile port buffers

# Find the ports whose buffer a repair took out, so that the port meets logic directly. A port may
# meet several buffers or inverters, which the repairs leave where one buffer drove a far load.
proc is_buffer {insts} {
    foreach inst $insts {
        set cell [get_name [get_lib_cells -of_objects $inst]]
        if {![string match "BUF*" $cell] && ![string match "INV*" $cell]} {
            return 0
        }
    }
    return 1
}

set bare {}
foreach port [get_ports * -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {clk} || [string match "$scan_enable" $name]} {
        continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {![is_buffer [get_cells -of_objects $loads]]} {
        lappend bare $name
    }
}
foreach port [get_ports * -filter "direction == output"] {
    set name [get_full_name $port]
    set drivers [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    if {![is_buffer [get_cells -of_objects $drivers]]} {
        lappend bare $name
    }
}
puts "flow: [llength $bare] ports without a buffer of their own: $bare"

# Put a buffer back on each, then legalize and route the changed nets again
if {[llength $bare] > 0} {
    global_route -start_incremental
    foreach name $bare {
        set net [get_nets -of_objects [get_ports $name]]
        insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [get_full_name $net] -buffer_name port_buffer
    }
    detailed_placement
    check_placement
    global_route -end_incremental
    lassign [split $signal_layers -] bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top
}
