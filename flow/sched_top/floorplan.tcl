# Top floorplan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

proc snap {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc microns {value} {
    expr {round($value * $::dbu)}
}

# Find the tiles
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        dict set tiles [$inst getName] $inst
    }
}
if {[dict size $tiles] != 8} {
    error "floorplan: found [dict size $tiles] instances of $tile_master, expected 8"
}
set tile [[dict get $tiles u_tile_0] getMaster]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]
puts [format "floorplan: tile %.3f x %.3f um" $tile_width $tile_height]

# Sum the top's own cell area by the part of the floorplan that holds it
# The south strip takes the issue output registers and the middle channel the other-half bus
# registers and the completion register. All other logic goes to the north strip: dispatch,
# scoreboard, crossbar, configuration and credits. Left free, about 1,500 of its cells filled each
# inner channel beside the north row, and the wires between them and the strip overflowed the
# channels' mouths. Only the clamps, placed by the power grid's step, and the clock mux, which
# stays by the clock pin, are left out. Flops count at the size of their scan twins.
set clock_driver ""
foreach iterm [[[[dict get $tiles u_tile_0] findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set clock_driver [[$iterm getInst] getName]
    }
}
set areas {lane 0.0 far 0.0 north 0.0 south 0.0 middle 0.0 reset 0.0}
set members {lane {} far {} north {} south {} middle {} reset {}}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [$master getName] eq $clamp_master || $name eq $clock_driver} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regsub $scan_flop_pattern [$master getName] $scan_twin_name twin]} {
        set twin_master [[ord::get_db] findMaster $twin]
        set area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
    }
    set part north
    foreach group {lane far north south middle reset} {
        if {[regexp [dict get $floorplan_groups $group] $name]} {
            set part $group
            break
        }
    }
    dict lappend members $part $inst
    dict set areas $part [expr {[dict get $areas $part] + $area}]
}
# Move the logic behind the south strip's registers to the south strip, such as the inverters that
# give the ports the true outputs of the scan flops, since its only way leads to the south edge
set south {}
foreach inst [dict get $members south] {
    dict set south [$inst getName] 1
}
set moved 1
while {$moved} {
    set moved 0
    set remaining {}
    foreach inst [dict get $members north] {
        set inputs 0
        set from_south [expr {![[$inst getMaster] isSequential]}]
        foreach iterm [$inst getITerms] {
            if {!$from_south || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            incr inputs
            set driven 0
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal] && [dict exists $south [[$other getInst] getName]]} {
                    set driven 1
                }
            }
            if {!$driven} {
                set from_south 0
            }
        }
        if {$inputs > 0 && $from_south} {
            dict set south [$inst getName] 1
            dict lappend members south $inst
            incr moved
        } else {
            lappend remaining $inst
        }
    }
    dict set members north $remaining
}
puts "floorplan: the south strip holds [dict size $south] cells with the logic behind its registers"

puts [format "floorplan: top cells %.1f um2 for the north strip, %.1f um2 south, %.1f um2 middle" \
    [expr {[dict get $areas north] + [dict get $areas lane]}] [dict get $areas south] [dict get $areas middle]]

# Width of the core
# Four tiles side by side with three channels of 12 um, the widest that the specification allows:
# each channel holds the facing pins of two tiles, 10 um of rows between the halos for the clamps,
# the bus repeaters and the other-half registers, and vertical routes on M5 and M7. No tile pin
# faces the east or west edge, so the outer tiles keep only the row halo to the core's edge.
# The channel between the halves holds no tile pin, only the completion register and the far buses'
# way across, so the settings may make it narrower.
set channel 12.0
set halves_channel $middle_channel
set halo 1.0
set edge_margin $halo
set core_width [snap [expr {4 * $tile_width + 2 * $channel + $halves_channel + 2 * $edge_margin}] $site_width]

# Height of the strips
# Each strip holds its share of the top's cells at 45%, but no less than its routes need, since
# only the strips and the channels carry horizontal wires past the tiles: M7 runs north-south over
# them. With all of the top's logic held in the north strip, the global route of a 24.3 um strip
# (90 rows) left 33,458 tracks of overflow there, 29.7 um left 9,392 spread thinly with no gcell
# edge short of free tracks, and 35.1 um left 2,007. The strip is 29.7 um (110 rows), which keeps
# the outline nearest the specification's 1.8:1. The south strip holds the issue output registers
# at low density and takes the 36 completion wires from their pins to the middle channel. Its least
# height, south_strip, is 5.67 um (21 rows), enough for those registers, and the die height of
# 213.6 um rests on it.
set strip_density 0.45
set north_height [expr {max(29.7, ([dict get $areas north] + [dict get $areas lane]) / $core_width / $strip_density)}]
set south_height [expr {max($south_strip, [dict get $areas south] / $core_width / $strip_density)}]
set north_height [snap $north_height $row_height]
set south_height [snap $south_height $row_height]
set channel_height [snap $row_channel $row_height]
set core_height [snap [expr {$south_height + 2 * $tile_height + $channel_height + $north_height}] $row_height]
puts [format "floorplan: core %.3f x %.3f um, aspect %.2f, strips %.2f um north and %.2f um south" \
    $core_width $core_height [expr {$core_width / $core_height}] $north_height $south_height]

# Outline
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $site_name
source [file join $platform openRoad make_tracks.tcl]

# Tile places
# Every tile sees the same traffic, so the order follows the ports: port numbers rise from the
# east edge, where clock, reset and scan enter, towards the west, with the even port of each pair
# in the south row. The issue and credit pins of each port then lie over its own column, and the
# tiles nearest the scan pins carry the first chains. Tiles 4-7 form the west half.
set tile_places {
    u_tile_0 {3 0} u_tile_1 {3 1} u_tile_2 {2 0} u_tile_3 {2 1}
    u_tile_4 {1 0} u_tile_5 {1 1} u_tile_6 {0 0} u_tile_7 {0 1}
}
set core_x $core_margin
set core_y $core_margin
set row_y [list [expr {$core_y + $south_height}] \
    [expr {$core_y + $south_height + $tile_height + $channel_height}]]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
    set channels [expr {$column * $channel - ($column >= 2 ? $channel - $halves_channel : 0.0)}]
    lappend column_x [snap [expr {$core_x + $edge_margin + $column * $tile_width + $channels}] $site_width]
}

# Place the tiles, mirroring columns 1 and 3 so that every tile's bus pins face its half's inner channel
dict for {name place} $tile_places {
    lassign $place column row
    set orientation [expr {$column % 2 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list [lindex $column_x $column] [lindex $row_y $row]] \
        -orientation $orientation
    [dict get $tiles $name] setPlacementStatus FIRM
}

# Keep rows clear of the tiles' edges, for pin access
cut_rows -halo_width_x $halo -halo_width_y $halo

# Corners of the areas between tiles as placed, in microns
proc tile_box {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::dbu} }
}
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]
set tiles_bottom [lindex [tile_box [dict get $tiles u_tile_0]] 1]
set tiles_top [lindex [tile_box [dict get $tiles u_tile_1]] 3]
set middle_left [lindex [tile_box [dict get $tiles u_tile_4]] 2]
set middle_right [lindex [tile_box [dict get $tiles u_tile_2]] 0]
set row_channel_bottom [lindex [tile_box [dict get $tiles u_tile_0]] 3]
set row_channel_top [lindex [tile_box [dict get $tiles u_tile_1]] 1]

# Hold each part of the top's logic where its data flow runs
# Regions are inclusive, so repeaters and other logic may still use them. A band of 3 um next to
# the tiles stays outside the strips for the pin repeaters.
proc keep_in_region {name boxes insts} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box { microns $value }]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "floorplan: region %s {%s} holds %d cells" $name \
        [join [lmap box $boxes { lmap value $box { format %.3f $value } }] ", "] [llength $insts]]
}
set band 3.0
set strip_bottom [expr {$tiles_top + $band}]

# Give each tile's write lanes the logic that only their flops drive
# That logic matches the lanes' sources against the half's buses and drives the tile's write pins,
# so it belongs beside the lanes, not with the rest of the strip's logic.
set north_left {}
foreach inst [dict get $members north] {
    dict set north_left [$inst getName] $inst
}
proc take_cone {insts} {
    upvar north_left north_left
    set cone {}
    set front $insts
    while {[llength $front] > 0} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    set name [[$load getInst] getName]
                    if {[$load isInputSignal] && [dict exists $north_left $name]
                        && ![[[$load getInst] getMaster] isSequential]} {
                        lappend next [dict get $north_left $name]
                        dict unset north_left $name
                    }
                }
            }
        }
        lappend cone {*}$next
        set front $next
    }
    return $cone
}
set lanes {}
foreach inst [dict get $members lane] {
    regexp {^lane\\?\[([0-7])} [$inst getName] -> port
    dict lappend lanes $port $inst
}
dict for {port insts} $lanes {
    dict lappend lanes $port {*}[take_cone $insts]
}
dict set members north [dict values $north_left]

# Hold the lanes of the north row in a band at the foot of the north strip over their tile, and
# those of the south row in the channel between the rows, beside their tiles' write pins
proc group_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    }
    return $area
}
# The lanes' logic grows by a half in the repairs, so their band is sized at 30%.
set lane_height 0.0
dict for {port insts} $lanes {
    set lane_height [expr {max($lane_height, [group_area $insts] / $tile_width / 0.30)}]
}
set lane_height [snap $lane_height $row_height]
set lane_top [expr {$strip_bottom + $lane_height}]
set north_boxes [list [list $core_x $lane_top $core_right $core_top]]
set gap_left $core_x
dict for {name place} $tile_places {
    lassign $place column row
    set port [string range $name 7 end]
    set left [lindex $column_x $column]
    set right [expr {$left + $tile_width}]
    if {$row == 1} {
        keep_in_region lane_$port [list [list $left $strip_bottom $right $lane_top]] [dict get $lanes $port]
    } else {
        set right [expr {min($right, $core_right - $channel)}]
        keep_in_region lane_$port [list [list $left [expr {$row_channel_bottom + $halo}] \
            $right [expr {$row_channel_top - $halo}]]] [dict get $lanes $port]
    }
}
for {set column 0} {$column < 4} {incr column} {
    set left [lindex $column_x $column]
    lappend north_boxes [list $gap_left $strip_bottom $left $lane_top]
    set gap_left [expr {$left + $tile_width}]
}
lappend north_boxes [list $gap_left $strip_bottom $core_right $lane_top]
keep_in_region north_strip $north_boxes [dict get $members north]
keep_in_region south_strip [list [list $core_x $core_y $core_right [expr {$tiles_bottom - $band}]]] \
    [dict get $members south]
keep_in_region middle_channel [list [list $middle_left $tiles_bottom $middle_right $tiles_top]] \
    [dict get $members middle]

# Hold the far copies of each half's buses in the other half's inner channel, and each half's
# completion copy in its own
# The completion copies of the east half (0) and the west half (1) go to that half's channel.
set far_copies {west {} east {}}
foreach inst [dict get $members far] {
    regexp {^u_broadcast\.(far_copy|half_completion)_(tag|valid|final|cancel)\\?\[([0-9]+)} [$inst getName] \
        -> kind field index
    if {$kind eq "far_copy"} {
        set bus [expr {$field eq "tag" ? $index / 8 : $index}]
        set half [expr {$bus < 4 ? "west" : "east"}]
    } else {
        set copy [expr {$field eq "tag" ? $index / 32 : $index / 4}]
        set half [expr {$copy == 0 ? "east" : "west"}]
    }
    dict lappend far_copies $half $inst
}
foreach {half left_tile right_tile} {west u_tile_6 u_tile_4 east u_tile_2 u_tile_0} {
    set left [lindex [tile_box [dict get $tiles $left_tile]] 2]
    set right [lindex [tile_box [dict get $tiles $right_tile]] 0]
    keep_in_region far_copies_$half [list [list $left $tiles_bottom $right $tiles_top]] [dict get $far_copies $half]
}

# Keep the reset synchronizer beside the clock and reset pins, at the east end of the channel
# between the rows, since its input is bounded only by the wire from rst_n
keep_in_region reset_sync [list [list [expr {$core_right - $channel}] [expr {$row_channel_bottom + $halo}] \
    $core_right [expr {$row_channel_top - $halo}]]] [dict get $members reset]

# Pins of each interface on its edge
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

set_io_pin_constraint -region top:* -pin_names [port_names {disp_*}]

# Put clock, reset and scan on the east edge level with the channel between the rows
# The clock mux and the reset synchronizer then sit at the tree's centre line, and the scan wires
# reach the tiles' control pins of both rows, which face the north strip and this channel.
set_io_pin_constraint -region right:[expr {$row_channel_bottom + $halo}]-[expr {$row_channel_top - $halo}] \
    -pin_names [port_names {clk scan_clk rst_n scan_en scan_mode scan_in* scan_out*}]

# Put each port's issue pins under its tile's column and its credit pin over it
dict for {name place} $tile_places {
    set port [string range $name 7 end]
    lassign [tile_box [dict get $tiles $name]] left bottom right top
    set issue_pins [list "iss_valid\[$port\]"]
    for {set bit 0} {$bit < 72} {incr bit} {
        lappend issue_pins "iss_op\[[expr {$port * 72 + $bit}]\]"
    }
    set_io_pin_constraint -region bottom:$left-$right -pin_names $issue_pins
    set_io_pin_constraint -region top:$left-$right -pin_names [list "crd_return\[$port\]"]
}

# Put the completion pins at the middle of the south edge, since every tile takes all four tags
set middle_x [expr {($middle_left + $middle_right) / 2}]
set_io_pin_constraint -region bottom:[expr {$middle_x - 20}]-[expr {$middle_x + 20}] -pin_names [port_names {cpl_*}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
