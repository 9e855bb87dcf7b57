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

# Choose the array's phase that gives each west tile the most VDD_V bumps, then the most in all
set best {}
set best_score {-1 -1}
for {set phase_x [expr {$pad / 2}]} {$phase_x < $pad / 2 + $pitch} {set phase_x [expr {$phase_x + 1.0}]} {
    for {set phase_y [expr {$pad / 2}]} {$phase_y < $pad / 2 + $pitch} {set phase_y [expr {$phase_y + 1.0}]} {
        set counts [dict create u_tile_4 0 u_tile_5 0 u_tile_6 0 u_tile_7 0]
        foreach site [sites $phase_x $phase_y] {
            lassign $site net x y
            if {$net eq "VDD_V"} {
                dict incr counts [over_west $x $y]
            }
        }
        set score [list [tcl::mathfunc::min {*}[dict values $counts]] [tcl::mathop::+ {*}[dict values $counts]]]
        if {[lindex $score 0] > [lindex $best_score 0] ||
            ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] > [lindex $best_score 1])} {
            set best_score $score
            set best [list $phase_x $phase_y $counts]
        }
    }
}
lassign $best phase_x phase_y counts
puts [format "flow: bump array phase %.1f %.1f um, VDD_V bumps by tile %s" $phase_x $phase_y $counts]
if {[lindex $best_score 0] < 1} {
    error "bumps: a west tile gets no VDD_V bump"
}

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
