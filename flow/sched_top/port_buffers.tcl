# Port buffers and repeaters of the top

set block [ord::get_db_block]

# Find the ports that meet logic directly
# The clock mux takes clk and scan_clk, and the clamps of tiles 4-7 drive scan_out[8] to
# scan_out[15], so the port buffering of the resize stage left those ports bare.
proc is_buffer {insts} {
    foreach inst $insts {
        set cell [get_name [get_lib_cells -of_objects $inst]]
        if {![string match "BUF*" $cell]} {
            return 0
        }
    }
    return 1
}

set bare {}
foreach port [get_ports $port_buffer_scope] {
    set name [get_full_name $port]
    set pins [get_pins -of_objects [get_nets -of_objects $port]]
    if {![is_buffer [get_cells -of_objects $pins]]} {
        lappend bare $name
    }
}
puts "flow: [llength $bare] ports without a buffer of their own: $bare"

# Put a buffer on each, an output's at its pin
# The clamps that drive scan_out[8] to scan_out[15] are held fixed beside the tiles' pins, so they are
# released for the insertion alone.
set dbu [$block getDbUnitsPerMicron]
proc center {object} {
    set box [$object getBBox]
    list [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]
}
set outputs {}
foreach name $bare {
    set net [get_nets -of_objects [get_ports $name]]
    set held {}
    foreach cell [get_cells -quiet -of_objects [get_pins -of_objects $net]] {
        set inst [$block findInst [get_full_name $cell]]
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held $inst
        }
    }
    set location {}
    if {[get_property [get_ports $name] direction] eq "output"} {
        set location [list -location [center [$block findBTerm $name]]]
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_full_name $net] -buffer_name port_buffer \
        -net_name port_net {*}$location
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    if {$location ne ""} {
        lappend outputs $name
    }
}

# Drive the wire from each output's logic to its pin buffer through repeaters
# The scan outputs of tiles 4-7 leave their clamps at the west and end at the east edge, up to
# 410 um away, and one buffer driving that wire gave 0.744 ns of slew at the pin. A strong
# repeater sits beside the driver and others follow at equal steps of at most 120 um on the
# straight line, each moved off any tile to the nearest rows. Small buffers every 60 um took
# 620 ps from clamp to pin and missed the functional budget of scan_out[15] by 35.7 ps.
set repeater_spacing 120.0
set repeater_cell BUFx12f_ASAP7_75t_R
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend tile_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
    }
}

# Move a point that lies over a tile to the nearest rows beside it
proc beside_tiles {x y} {
    set clearance 2.0
    foreach box $::tile_boxes {
        lassign $box left bottom right top
        if {$x > $left - $clearance && $x < $right + $clearance && $y > $bottom - $clearance && $y < $top + $clearance} {
            set moves [list [list [expr {$x - $left + $clearance}] [expr {$left - $clearance}] $y] \
                [list [expr {$right + $clearance - $x}] [expr {$right + $clearance}] $y] \
                [list [expr {$y - $bottom + $clearance}] $x [expr {$bottom - $clearance}]] \
                [list [expr {$top + $clearance - $y}] $x [expr {$top + $clearance}]]]
            return [lrange [lindex [lsort -real -index 0 $moves] 0] 1 2]
        }
    }
    return [list $x $y]
}

set repeaters 0
foreach name $outputs {
    set port_net [$block findNet [get_full_name [get_nets -of_objects [get_ports $name]]]]
    set pin_buffer ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin_buffer [$iterm getInst]
        }
    }
    set feed [[$pin_buffer findITerm A] getNet]
    set driver ""
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    lassign [center $driver] start_x start_y
    lassign [center $pin_buffer] end_x end_y
    set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
    set count [expr {int(ceil($length / $repeater_spacing))}]
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    for {set step 0} {$step < $count} {incr step} {
        set share [expr {double($step) / $count}]
        set x [expr {$start_x + $share * ($end_x - $start_x)}]
        set y [expr {$start_y + $share * ($end_y - $start_y)}]
        insert_buffer -buffer_cell $repeater_cell -net [$feed getName] -buffer_name port_repeater \
            -net_name port_repeater_net -location [beside_tiles $x $y]
        set feed [[$pin_buffer findITerm A] getNet]
        incr repeaters
    }
    $driver setDoNotTouch $held
}
puts "flow: [llength $outputs] output ports buffered at their pins with $repeaters repeaters"
