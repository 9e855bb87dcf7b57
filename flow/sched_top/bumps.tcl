# Top bump feed points

source [file join [file dirname [info script]] .. lib common.tcl]
read_db $::env(FLOW_INPUT)

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set pitch 50.0
set pad 16.0
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Collect the M9 straps of each supply, as x of the centre line and the y span
set straps {}
foreach net_name {VDD VSS VDD_V} {
    dict set straps $net_name {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            dict lappend straps $net_name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    puts "flow: $net_name has [llength [dict get $straps $net_name]] M9 straps"
}

# Areas over the west tiles where a whole pad fits
set west {}
foreach name {u_tile_4 u_tile_5 u_tile_6 u_tile_7} {
    set box [[$block findInst $name] getBBox]
    lappend west [list $name [expr {double([$box xMin]) / $dbu + $pad / 2}] [expr {double([$box yMin]) / $dbu + $pad / 2}] \
        [expr {double([$box xMax]) / $dbu - $pad / 2}] [expr {double([$box yMax]) / $dbu - $pad / 2}]]
}

proc over_west {x y} {
    foreach area $::west {
        lassign $area name left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            return $name
        }
    }
    return ""
}

# Sites of the array: VDD or VDD_V on the grid, VSS half a pitch off in both directions
proc sites {phase_x phase_y} {
    set found {}
    for {set x $phase_x} {$x <= $::die_width - $::pad / 2} {set x [expr {$x + $::pitch / 2}]} {
        for {set y $phase_y} {$y <= $::die_height - $::pad / 2} {set y [expr {$y + $::pitch / 2}]} {
            set column [expr {round(($x - $phase_x) / ($::pitch / 2)) % 2}]
            set row [expr {round(($y - $phase_y) / ($::pitch / 2)) % 2}]
            if {$column != $row} {
                continue
            }
            if {$column} {
                lappend found [list VSS $x $y]
            } elseif {[over_west $x $y] ne ""} {
                lappend found [list VDD_V $x $y]
            } else {
                lappend found [list VDD $x $y]
            }
        }
    }
    return $found
}

# Points of each rail's area on a 10 um grid, VDD_V over the west tiles and VDD elsewhere
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend tile_boxes [list [$inst getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
set area_points {VDD {} VDD_V {} VSS {}}
for {set x 5.0} {$x < $die_width} {set x [expr {$x + 10.0}]} {
    for {set y 5.0} {$y < $die_height} {set y [expr {$y + 10.0}]} {
        set rail VDD
        foreach tile $tile_boxes {
            lassign $tile name left bottom right top
            if {$name in {u_tile_4 u_tile_5 u_tile_6 u_tile_7} && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                set rail VDD_V
            }
        }
        dict lappend area_points $rail [list $x $y]
        dict lappend area_points VSS [list $x $y]
    }
}

# Largest distance from a point of a rail's area to the nearest bump of that rail
proc farthest_point {bumps} {
    set farthest 0.0
    foreach net {VDD VDD_V VSS} {
        set own [lmap bump $bumps { if {[lindex $bump 0] ne $net} continue; lrange $bump 1 2 }]
        foreach point [dict get $::area_points $net] {
            lassign $point x y
            set nearest Inf
            foreach bump $own {
                lassign $bump bump_x bump_y
                set nearest [expr {min($nearest, hypot($x - $bump_x, $y - $bump_y))}]
            }
            set farthest [expr {max($farthest, $nearest)}]
        }
    }
    return $farthest
}

# Choose the array's phase that gives each west tile at least two VDD_V bumps and every point of
# each rail the nearest bump of its net
# A phase that gave each west tile four VDD_V bumps left the west half without a VDD bump, since
# every power site there lay over a west tile, and the north strip's VDD dropped 3.75% at the
# workload's power, fed from the east half.
set best {}
for {set phase_x [expr {$pad / 2}]} {$phase_x < $pad / 2 + $pitch} {set phase_x [expr {$phase_x + 2.0}]} {
    for {set phase_y [expr {$pad / 2}]} {$phase_y < $pad / 2 + $pitch} {set phase_y [expr {$phase_y + 2.0}]} {
        set counts [dict create u_tile_4 0 u_tile_5 0 u_tile_6 0 u_tile_7 0]
        set bumps [sites $phase_x $phase_y]
        foreach site $bumps {
            lassign $site net x y
            if {$net eq "VDD_V"} {
                dict incr counts [over_west $x $y]
            }
        }
        if {[tcl::mathfunc::min {*}[dict values $counts]] < 2} {
            continue
        }
        set farthest [farthest_point $bumps]
        if {$best eq "" || $farthest < [lindex $best 0]} {
            set best [list $farthest $phase_x $phase_y $counts]
        }
    }
}
if {$best eq ""} {
    error "bumps: no phase gives each west tile two VDD_V bumps"
}
lassign $best farthest phase_x phase_y counts
puts [format "flow: bump array phase %.1f %.1f um, VDD_V bumps by tile %s, every point within %.1f um of its rail's bump" \
    $phase_x $phase_y $counts $farthest]

# Feed each bump at its net's M9 straps under the pad, at three heights
set points {VDD {} VSS {} VDD_V {}}
set bumps {VDD 0 VSS 0 VDD_V 0}
foreach site [sites $phase_x $phase_y] {
    lassign $site net x y
    set fed 0
    foreach strap [dict get $straps $net] {
        lassign $strap strap_x strap_bottom strap_top
        if {abs($strap_x - $x) > $pad / 2} {
            continue
        }
        foreach offset {-6.0 0.0 6.0} {
            set point_y [expr {$y + $offset}]
            if {$point_y >= $strap_bottom && $point_y <= $strap_top} {
                dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                incr fed
            }
        }
    }
    if {$fed} {
        dict incr bumps $net
    }
}

# Write the feed points for the sign-off configuration
set output [open $::env(FLOW_OUTPUT) w]
puts $output "# Bump feed points of the top, written by flow/sched_top/bumps.tcl from the power grid"
puts $output ""
puts $output "\[power.sources\]"
foreach net {VDD VSS VDD_V} {
    puts "flow: $net [dict get $bumps $net] bumps, [llength [dict get $points $net]] feed points"
    puts $output "$net = \["
    puts $output "  [join [dict get $points $net] ",\n  "],"
    puts $output "\]"
}
close $output
