# Top power grid

# Supplies
# Tiles 4-7 take their VDD pins from the switched rail VDD_V. Every other instance, the top's own
# cells in the west channels included, is on VDD, and VSS is one net for both rails.
add_global_connection -net VDD_V -inst_pattern {^u_tile_[4-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_V

# Rails and straps
# M7 carries the three nets in turn at 2.5 um, so that every row piece between the tiles, 7.9 um
# wide once the taps' halo is cut, meets a whole strap of each net; 0.288 um straps keep 88% of
# the M7 tracks for the buses. At 1.8 um the global route of the placed top overflowed more over
# the tiles.
# M8 and M9 carry power only: straps of 1.6 um, 2.8 um apart, put two straps of each net under
# every bump pad of 16 um.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.288 -pitch 7.5 -offset 0.9 -nets {VDD VSS VDD_V}
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 8.4 -offset 1.4 -nets {VDD VSS VDD_V}
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 8.4 -offset 1.4 -nets {VDD VSS VDD_V}

# Vias
# The deck wants the cuts between M8 and M9 at 114 nm.
# Each rail meets an M7 strap of its net every 7.5 um through a stack of one cut a layer. Arrays as
# wide as the strap left pads of 0.25 to 0.28 um on M2 to M5 at every rail, about 8 M3 tracks wide,
# and most of the router's markers in the north strip lay beside those stacks. One cut carries the
# few microamperes that a rail draws between two straps.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -max_columns 1
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tile supply pins
# The tiles' supply pins are M6 straps that the top's M7 straps cross. The deck wants the cuts
# between M6 and M7 further apart than the default 34 nm.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# Clamps
# Fix each clamp of tiles 4-7 beside the tile pin that it clamps, in the always-on rows next to the
# tile, so that the clamp adds no wire to the wakeup loop. This runs here, once the taps stand.
# The clamp and the net from the tile's pin to it are kept from the repair, which would otherwise
# buffer ahead of the clamp or merge clamps into other gates.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Collect what already stands in each row, by the row's lower edge
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Find the free place nearest x in the rows nearest y, stepping away from the tile
proc free_place {x y width step_y} {
    set row_ys [lsort -integer [dict keys $::rows]]
    set start [lsearch -sorted -integer -bisect $row_ys $y]
    for {set k 0} {$k < 12} {incr k} {
        set index [expr {$start + $k * $step_y}]
        if {$index < 0 || $index >= [llength $row_ys]} {
            break
        }
        set row_y [lindex $row_ys $index]
        foreach piece [dict get $::rows $row_y] {
            lassign $piece left right orient site
            set taken [expr {[dict exists $::taken $row_y] ? [dict get $::taken $row_y] : {}}]
            for {set offset 0} {$offset < 400} {incr offset} {
                foreach sign {1 -1} {
                    set place [expr {$left + (($x - $left) / $site + $sign * $offset) * $site}]
                    if {$place < $left || $place + $width > $right} {
                        continue
                    }
                    set clear 1
                    foreach span $taken {
                        if {$place < [lindex $span 1] && $place + $width > [lindex $span 0]} {
                            set clear 0
                            break
                        }
                    }
                    if {$clear} {
                        dict lappend ::taken $row_y [list $place [expr {$place + $width}]]
                        return [list $place $row_y $orient]
                    }
                }
            }
        }
    }
    error "powergrid: no free place for a clamp near [expr {$x / $::dbu}] [expr {$y / $::dbu}] um"
}

set fixed 0
foreach tile_name {u_tile_4 u_tile_5 u_tile_6 u_tile_7} {
    set tile [$block findInst $tile_name]
    set tile_box [$tile getBBox]
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        foreach load [$net getITerms] {
            set clamp [$load getInst]
            if {[[$clamp getMaster] getName] ne $clamp_master} {
                continue
            }

            # Start at the pin and step out of the tile across the edge that the pin lies on
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set width [[$clamp getMaster] getWidth]
            set step_y 1
            if {[$pin yMax] >= [$tile_box yMax]} {
                set y [expr {[$tile_box yMax] + 3 * $dbu / 2}]
            } elseif {[$pin yMin] <= [$tile_box yMin]} {
                set y [expr {[$tile_box yMin] - 1}]
                set step_y -1
            } elseif {[$pin xMin] <= [$tile_box xMin]} {
                set x [expr {[$tile_box xMin] - $width - 2 * $dbu}]
            } else {
                set x [$tile_box xMax]
            }
            lassign [free_place $x $y $width $step_y] place_x place_y orient
            $clamp setOrient $orient
            $clamp setLocation $place_x $place_y
            $clamp setPlacementStatus FIRM
            $clamp setDoNotTouch 1
            $net setDoNotTouch 1
            incr fixed
        }
    }
}
puts "flow: $fixed clamps fixed beside the pins of tiles 4-7"
