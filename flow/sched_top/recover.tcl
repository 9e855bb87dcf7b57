# Top power and area recovery

source [file join [file dirname [info script]] .. lib common.tcl]

# Pass the global route on where the settings ask for no recovery
if {!$recovery} {
    read_db $::env(FLOW_INPUT)
    save_stage
    exit 0
}

read_clocked_stage placement
estimate_parasitics -global_routing
report_slack "global route"

# Time hold with the scan enable free, as the repairs do
unset_case_analysis [get_ports $scan_enable]
report_slack "scan enable free"

# Read the layout's units
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set overflow_option [expr {$route_allow_congestion ? "-allow_congestion" : ""}]

# Count the top's own cells and their area, the tiles and taps aside
proc cell_totals {} {
    set cells 0
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    }
    list $cells $area
}

# Find pins and nets
proc connected_net {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "NULL"} {
        return ""
    }
    return $net
}

proc output_pins {cell} {
    set pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[connected_net $pin] ne ""} {
            lappend pins $pin
        }
    }
    return $pins
}

proc input_pins {cell} {
    get_pins -of_objects $cell -filter "direction == input"
}

proc driver_pin {net} {
    lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0
}

proc load_pins {net} {
    get_pins -quiet -of_objects $net -filter "direction == input"
}

# Take the worst setup and hold slack through a cell's outputs, empty where no timed path passes.
# A pin's slack is the worse of the two corners, which for setup is the slow one and for hold is no
# better than the fast one.
proc through_slack {cell} {
    set setup 1e30
    set hold 1e30
    foreach pin [output_pins $cell] {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    if {$setup > 1e6 || $hold > 1e6} {
        return {}
    }
    list $setup $hold
}

# Take the early delay from a cell's input to its output
proc early_delay {from to} {
    expr {[get_property $to arrival_min] - [get_property $from arrival_min]}
}

# Leave the clock tree, ports' own cells, dont_touch cells, registers, tiles and clamps as they are
proc is_held {cell} {
    set inst [$::block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        return 1
    }
    if {[get_property $cell is_macro] || [get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
        return 1
    }
    if {[get_property $cell ref_name] eq $::clamp_master} {
        return 1
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin clocks] ne ""} {
            return 1
        }
        set net [connected_net $pin]
        if {$net eq ""} {
            continue
        }
        if {[llength [get_ports -quiet -of_objects $net]] > 0} {
            return 1
        }
        if {[[$::block findNet [get_full_name $net]] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Measure the half perimeter that the cells on some nets span, in microns, one cell aside
proc span {nets {aside ""}} {
    set xs {}
    set ys {}
    foreach net $nets {
        foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]] {
            set name [get_full_name $cell]
            if {$name eq $aside} {
                continue
            }
            set box [[$::block findInst $name] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
        }
    }
    if {[llength $xs] == 0} {
        return 0.0
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

# Find the next smaller cell of the same function and threshold voltage that is no wider
set smaller_cells {}
proc smaller_cell {lib_cell} {
    set name [get_name $lib_cell]
    if {[dict exists $::smaller_cells $name]} {
        return [dict get $::smaller_cells $name]
    }
    set best ""
    if {[regexp {_ASAP7_75t_(\w+)$} $name -> threshold]} {
        set area [get_property $lib_cell area]
        set width [[[ord::get_db] findMaster $name] getWidth]
        set best_area 0
        foreach other [sta::find_equiv_cells $lib_cell] {
            set other_name [get_name $other]
            set other_area [get_property $other area]
            if {![string match *_ASAP7_75t_$threshold $other_name] || [get_property $other dont_use]} {
                continue
            }
            set master [[ord::get_db] findMaster $other_name]
            if {$master eq "NULL" || [$master getWidth] > $width} {
                continue
            }
            if {$other_area < $area && $other_area > $best_area} {
                set best $other_name
                set best_area $other_area
            }
        }
    }
    dict set ::smaller_cells $name $best
    return $best
}

# List the changes that the slack allows, the most slack first: buffers and inverter pairs to
# remove, and cells to downsize
proc find_changes {} {
    set removals {}
    set sizings {}
    set pair_count 0
    foreach cell [get_cells *] {
        if {[get_property $cell liberty_cell] eq "" || [is_held $cell]} {
            continue
        }
        set slack [through_slack $cell]
        if {$slack eq ""} {
            continue
        }
        lassign $slack setup hold
        if {$setup < $::recover_setup_margin || $hold < $::recover_hold_margin} {
            continue
        }
        set name [get_full_name $cell]
        set output [lindex [output_pins $cell] 0]
        set input [lindex [input_pins $cell] 0]

        # Buffer whose delay the hold slack can spare and whose loads its driver can take
        if {[get_property $cell is_buffer] && ![dict exists $::rejected "remove $name "]} {
            set feed [connected_net $input]
            set net [connected_net $output]
            if {$feed ne "" && [driver_pin $feed] ne "" \
                && [llength [load_pins $feed]] - 1 + [llength [load_pins $net]] <= $::max_fanout \
                && $hold - [early_delay $input $output] >= $::recover_hold_margin \
                && [span [list $feed $net] $name] <= $::recover_reach} {
                lappend removals [list $setup remove $cell]
                continue
            }
        }

        # Inverter that alone drives another
        if {[get_property $cell is_inverter] && ![dict exists $::rejected "pair $name "]} {
            set net [connected_net $output]
            set loads [load_pins $net]
            set feed [connected_net $input]
            if {[llength $loads] == 1 && $feed ne "" && [driver_pin $feed] ne ""} {
                set second [get_cells -of_objects $loads]
                set second_output [lindex [output_pins $second] 0]
                set second_slack [through_slack $second]
                if {[get_property $second is_inverter] && ![is_held $second] && $second_output ne "" && $second_slack ne ""} {
                    lassign $second_slack second_setup second_hold
                    set far [connected_net $second_output]
                    if {$second_setup >= $::recover_setup_margin \
                        && $second_hold - [early_delay $input $second_output] >= $::recover_hold_margin \
                        && [llength [load_pins $feed]] - 1 + [llength [load_pins $far]] <= $::max_fanout \
                        && [span [list $feed $far]] <= $::recover_reach} {
                        lappend removals [list $second_setup pair $cell $second]
                        incr pair_count
                        continue
                    }
                }
            }
        }

        # Cell with a smaller drive
        set smaller [smaller_cell [get_property $cell liberty_cell]]
        if {$smaller ne "" && ![dict exists $::rejected "size $name $smaller"] \
            && [span [lmap pin [output_pins $cell] { connected_net $pin }]] <= $::recover_reach} {
            lappend sizings [list $setup size $cell $smaller]
        }
    }
    set ::found [list [expr {[llength $removals] - $pair_count}] $pair_count [llength $sizings]]
    lsort -real -decreasing -index 0 [concat $removals $sizings]
}

# Name the nets on a change's cells, which no other change of the batch may share
proc change_nets {cells} {
    set nets {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            set net [connected_net $pin]
            if {$net ne ""} {
                lappend nets [get_full_name $net]
            }
        }
    }
    return $nets
}

# Give a pin to watch after a change, with the setup and hold slack that it must keep
proc watch {pin any} {
    if {$pin eq ""} {
        return {}
    }
    set setup $::recover_setup_margin
    set hold $::recover_hold_margin
    if {$any} {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    list [list $pin $setup $hold]
}

# Make one change and return the pins to watch. The loads' pins must meet the margins; the feeding
# driver, whose other paths may already sit under them, must lose nothing below them. Buffers are
# removed by the caller, all in one call.
proc apply_change {kind cells smaller} {
    set first [lindex $cells 0]
    switch $kind {
        size {
            set watches {}
            foreach pin [input_pins $first] {
                set net [connected_net $pin]
                if {$net ne ""} {
                    lappend watches {*}[watch [driver_pin $net] 1]
                }
            }
            replace_cell $first $smaller
            return [dict create kind size cell $first watches $watches]
        }
        remove {
            set input [lindex [input_pins $first] 0]
            set feed [connected_net $input]
            set driver [driver_pin $feed]
            set loads [load_pins [connected_net [lindex [output_pins $first] 0]]]
            set watches [watch $driver 1]
            foreach pin $loads {
                lappend watches {*}[watch $pin 0]
            }
            return [dict create kind remove watches $watches]
        }
        pair {
            lassign $cells inverter second
            set feed [connected_net [lindex [input_pins $inverter] 0]]
            set middle [connected_net [lindex [output_pins $inverter] 0]]
            set far [connected_net [lindex [output_pins $second] 0]]
            set driver [driver_pin $feed]
            set loads [load_pins $far]
            set watches [watch $driver 1]
            foreach pin $loads {
                lappend watches {*}[watch $pin 0]
            }
            foreach pin $loads {
                disconnect_pin $far $pin
                connect_pin $feed $pin
            }
            delete_instance $second
            delete_instance $inverter
            delete_net $middle
            delete_net $far
            return [dict create kind pair watches $watches]
        }
    }
}

# List the nets over a slew or load limit
proc limit_nets {} {
    set listing [file join $::reports recover_limits.rpt]
    report_check_types -max_slew -max_capacitance -violators > $listing
    set nets {}
    set file [open $listing]
    foreach line [split [read $file] \n] {
        if {[string match "*(VIOLATED)*" $line]} {
            set pin [get_pins -quiet [lindex $line 0]]
            if {$pin ne ""} {
                set net [connected_net $pin]
                if {$net ne ""} {
                    dict set nets [get_full_name $net] 1
                }
            }
        }
    }
    close $file
    return $nets
}

# Name the nets of a change's loads, driver and own cell
proc watched_nets {change} {
    set nets {}
    if {[dict get $change kind] eq "size"} {
        foreach pin [get_pins -of_objects [dict get $change cell]] {
            set net [connected_net $pin]
            if {$net ne ""} {
                lappend nets [get_full_name $net]
            }
        }
    }
    foreach item [dict get $change watches] {
        set net [connected_net [lindex $item 0]]
        if {$net ne ""} {
            lappend nets [get_full_name $net]
        }
    }
    return $nets
}

# Name the nets on the paths that end under the floors, setup at the slow corner and hold at the fast one
proc nets_under_floors {} {
    set nets {}
    foreach {kind corner floor} [list max slow $::setup_floor min fast $::hold_floor] {
        foreach end [find_timing_paths -path_delay $kind -scenes $corner -slack_max [expr {$floor - 0.05}] \
            -group_path_count $::recover_batch_size -endpoint_path_count 1] {
            foreach pin [[$end path] pins] {
                if {[get_property $pin is_port]} {
                    continue
                }
                set net [connected_net $pin]
                if {$net ne ""} {
                    dict set nets [get_full_name $net] 1
                }
            }
        }
    }
    return $nets
}

# Find the changes that miss a margin, lie on a path under the floors or put a net over a limit, by
# index. A miss that no change accounts for gives -1.
proc failed_changes {changes} {
    set over {}
    foreach net [dict keys [limit_nets]] {
        if {![dict exists $::limit_before $net]} {
            dict set over $net 1
        }
    }
    set under [nets_under_floors]

    # Count a net over a limit against the nets that feed its driver too, since a slow edge carries on
    set feeding {}
    foreach net [dict keys $over] {
        set driver [driver_pin [get_nets $net]]
        if {$driver ne ""} {
            foreach pin [input_pins [get_cells -of_objects $driver]] {
                set feed [connected_net $pin]
                if {$feed ne ""} {
                    dict lappend feeding [get_full_name $feed] $net
                }
            }
        }
    }
    set accounted {}
    set failed {}
    set index 0
    foreach change $changes {
        set miss 0
        set watches [dict get $change watches]
        if {[dict get $change kind] eq "size"} {
            foreach pin [output_pins [dict get $change cell]] {
                lappend watches {*}[watch $pin 0]
            }
        }
        foreach item $watches {
            lassign $item pin setup hold
            if {[get_property $pin slack_max] < $setup || [get_property $pin slack_min] < $hold} {
                set miss 1
            }
        }
        foreach net [watched_nets $change] {
            foreach listing {over under} {
                if {[dict exists [set $listing] $net]} {
                    set miss 1
                    dict set accounted $listing $net 1
                }
            }
            if {[dict exists $feeding $net]} {
                set miss 1
                foreach over_net [dict get $feeding $net] {
                    dict set accounted over $over_net 1
                }
            }
        }
        if {$miss} {
            lappend failed $index
        }
        incr index
    }
    set stray_limits {}
    foreach net [dict keys $over] {
        if {![dict exists $accounted over $net]} {
            lappend stray_limits $net
        }
    }
    set stray_paths [expr {[dict size $under] > 0 && ![dict exists $accounted under]}]
    if {$stray_paths} {
        foreach {kind corner floor} [list max slow $::setup_floor min fast $::hold_floor] {
            foreach end [find_timing_paths -path_delay $kind -scenes $corner -slack_max [expr {$floor - 0.05}] \
                -group_path_count 3 -endpoint_path_count 1] {
                puts [format "flow: under the %s floor on no change: %.1f ps at %s" $kind [get_property $end slack] \
                    [get_full_name [get_property $end endpoint]]]
            }
        }
    }
    puts [format "flow: %d of %d changes miss; %d nets newly over a limit, %d of them on no change; paths under the floors of setup %.1f ps and hold %.1f ps %s" \
        [llength $failed] [llength $changes] [dict size $over] [llength $stray_limits] $::setup_floor $::hold_floor \
        [expr {[dict size $under] == 0 ? "none" : ($stray_paths ? "on no change" : "on changes")}]]
    if {[llength $stray_limits] > 0} {
        puts "flow: over a limit on no change: [lrange $stray_limits 0 4]"
    }
    if {[llength $stray_limits] > 0 || $stray_paths} {
        lappend failed -1
    }
    return $failed
}

# Note the nets already over a limit, and the cells and area
set reports [file join [file dirname $::env(FLOW_OUTPUT)] reports]
file mkdir $reports
set limit_before [limit_nets]
lassign [cell_totals] cells_before area_before
puts [format "flow: recovery starts with %d cells of %.1f um2, margins setup %.1f ps and hold %.1f ps" \
    $cells_before $area_before $recover_setup_margin $recover_hold_margin]

# Recover in batches until one gains nothing
set rejected {}
for {set batch 1} {$batch <= $recover_batches} {incr batch} {
    set setup_floor [expr {min($recover_setup_margin, [worst_slack -max -corner slow])}]
    set hold_floor [expr {min($recover_hold_margin, [worst_slack -min -corner fast])}]
    lassign [cell_totals] cells_start area_start

    # Choose changes that share no net
    set candidates [find_changes]
    puts [format "flow: batch %d candidates %d buffers, %d inverter pairs, %d cells to downsize" $batch {*}$found]
    set claimed {}
    set chosen {}
    foreach candidate $candidates {
        if {[llength $chosen] >= $recover_batch_size} {
            break
        }
        set kind [lindex $candidate 1]
        set cells [lrange $candidate 2 end]
        set smaller ""
        if {$kind eq "size"} {
            lassign $cells cell smaller
            set cells [list $cell]
        }
        set nets [change_nets $cells]
        set shared 0
        foreach net $nets {
            if {[dict exists $claimed $net]} {
                set shared 1
                break
            }
        }
        if {$shared} {
            continue
        }
        foreach net $nets {
            dict set claimed $net 1
        }
        lappend chosen [list $kind [lmap cell $cells { get_full_name $cell }] $smaller]
    }
    if {[llength $chosen] == 0} {
        puts "flow: batch $batch finds nothing to change"
        break
    }

    # Apply the batch in a trial, and take it back whole where any change misses. Its other changes
    # are then applied again from the same start, which the trial restores exactly, wires and all;
    # taking back one change alone would route its nets anew and move other paths in the crowded strip.
    # A miss that no change accounts for is judged again once the changes that miss are out, and
    # takes back the whole batch where it stands alone. The changed nets are routed without rounds
    # against overflow: those rounds rerouted nets that no change touched in the crowded north strip
    # and took a path of the credits from 72.5 to 25.0 ps.
    set tried [llength $chosen]
    set left_in_place 0
    for {set round 1} {[llength $chosen] > 0} {incr round} {
        open_trial
        global_route -start_incremental
        set changes {}
        set buffers {}
        foreach item $chosen {
            lassign $item kind names smaller
            set cells [lmap name $names { get_cells $name }]
            lappend changes [apply_change $kind $cells $smaller]
            if {$kind eq "remove"} {
                lappend buffers {*}$cells
            }
        }
        if {[llength $buffers] > 0} {
            remove_buffers $buffers
        }

        # Drop the buffers that the removal left in place
        set left {}
        set index 0
        foreach item $chosen {
            lassign $item kind names
            if {$kind eq "remove" && [get_cells -quiet [lindex $names 0]] ne ""} {
                dict set rejected "remove [lindex $names 0] " 1
                lappend left $index
            }
            incr index
        }
        foreach index [lsort -integer -decreasing $left] {
            set chosen [lreplace $chosen $index $index]
            set changes [lreplace $changes $index $index]
        }
        incr left_in_place [llength $left]
        detailed_placement
        global_route -end_incremental -congestion_iterations 0 {*}$overflow_option
        estimate_parasitics -global_routing
        set failed [failed_changes $changes]
        if {[llength $failed] == 0} {
            close_trial 1
            break
        }
        close_trial 0
        if {$failed eq "-1" || $round >= $recover_rounds} {
            set failed [lsearch -all [lrepeat [llength $chosen] 1] 1]
        }
        set failed [lsearch -all -inline -not -exact $failed -1]
        foreach index [lsort -integer -decreasing $failed] {
            lassign [lindex $chosen $index] kind names smaller
            dict set rejected "$kind [lindex $names 0] $smaller" 1
            set chosen [lreplace $chosen $index $index]
        }
    }
    estimate_parasitics -global_routing

    # Report the batch's gain
    set kept_counts {remove 0 pair 0 size 0}
    foreach item $chosen {
        dict incr kept_counts [lindex $item 0]
    }
    lassign [cell_totals] cells_end area_end
    puts [format "flow: batch %d keeps %d buffers removed, %d inverter pairs removed and %d cells downsized of %d changes, takes back %d, finds %d buffers left in place; %d cells of %.1f um2" \
        $batch [dict get $kept_counts remove] [dict get $kept_counts pair] [dict get $kept_counts size] $tried \
        [expr {$tried - [llength $chosen] - $left_in_place}] $left_in_place $cells_end $area_end]
    report_slack "batch $batch"
    if {[llength $chosen] == 0 || $area_end >= $area_start} {
        break
    }
}

# Legalize and route the changes once more, and check the rows
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports congestion_recovered.rpt] {*}$overflow_option
check_placement
lassign [cell_totals] cells_after area_after
puts [format "flow: recovery ends with %d cells of %.1f um2, %d fewer and %.1f um2 less" \
    $cells_after $area_after [expr {$cells_before - $cells_after}] [expr {$area_before - $area_after}]]

# Time the result with the scan enable free and in the functional mode
estimate_parasitics -global_routing
report_slack "recovered, scan enable free"
set_case_analysis 0 [get_ports $scan_enable]
estimate_parasitics -global_routing
report_slack "recovered"

save_stage
