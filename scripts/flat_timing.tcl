# Flat timing and clock skew of the block

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tiles {0 1 2 3 4 5 6 7}
set halves {east {0 1 2 3} west {4 5 6 7}}
set failures 0

# End with the verdict
proc finish {} {
    upvar #0 failures failures mode mode corner corner
    if {$failures > 0} {
        puts "flat: FAIL $mode $corner, $failures items"
        exit 1
    }
    puts "flat: PASS $mode $corner"
    exit 0
}

# Stop on a missing input
foreach name {FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SDC} {
    if {![file readable $::env($name)]} {
        puts "flat: cannot read $::env($name) ($name)"
        exit 2
    }
}
puts "flat: mode $mode, corner $corner"
puts "flat: tile netlist $::env(FLAT_TILE_NETLIST), parasitics $::env(FLAT_TILE_SPEF)"
set origins {
    signoff "extracted at sign-off"
    extracted "extracted from the routed database"
    global_routing "estimated from the global routes"
    placement "estimated from the placement"
}
puts "flat: top netlist $::env(FLAT_TOP_NETLIST), parasitics $::env(FLAT_TOP_SPEF)\
    [dict get $origins $::env(FLAT_TOP_PARASITICS)]"

# Read both levels
foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier sched_top
foreach tile $tiles {
    read_spef -path u_tile_$tile $::env(FLAT_TILE_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)
puts "flat: [llength [get_cells -hierarchical *]] cells linked"

# Count drivers without parasitics
# Tie cells drive no wire of their own, and neither does an output left open or on a net without
# loads, such as the sum of a full adder whose carry alone is used, so only other drivers count
# against the run.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation "\n"] {
    set pin [string trim $line]
    if {![regexp {^\S+/\S+$} $pin] || [string match "*/CON" $pin] || [string match "*/H" $pin] || [string match "*/L" $pin]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq ""} {
        continue
    }
    with_output_to_variable listing { report_net [get_full_name $net] }
    if {[regexp {Number of loads: 0\y} $listing]} {
        continue
    }
    lappend bare $pin
}
puts "flat: [llength $bare] drivers other than ties lack parasitics"
if {[llength $bare] > 0} {
    puts "flat: FAIL drivers without parasitics: [lrange $bare 0 9]"
    incr failures
}

# Clock arrival at a pin as {early late}, from the rising edge of the clock
proc clock_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# Registers of the top's own logic, outside the tiles
proc top_registers {clock} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {[string match u_tile_* $name]} continue
        set times [clock_arrival $pin $clock]
        if {[llength $times]} {
            dict set found $name [list $pin {*}$times]
        }
    }
    return $found
}

# Take port budgets from the top's own registers
# The top's SDC takes its port budgets from the register nearest the mean clock arrival, which flat
# would also average over the tiles' registers. The helper is replaced right after the SDC sources
# it, so that the budgets count from the top's registers as at the top's own sign-off.
proc top_reference {clock} {
    foreach other [all_clocks] {
        if {![$other is_virtual] && ![$other is_propagated]} {
            set_propagated_clock $other
        }
    }
    set registers [top_registers $clock]
    if {![dict size $registers]} {
        return [list -clock $clock]
    }
    set total 0.0
    dict for {name entry} $registers {
        lassign $entry pin early late
        set total [expr {$total + ($early + $late) / 2}]
    }
    set mean [expr {$total / [dict size $registers]}]
    set ranked {}
    dict for {name entry} $registers {
        lassign $entry pin early late
        lappend ranked [list [expr {abs(($early + $late) / 2 - $mean)}] $name $pin]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap name pin
    puts [format "flat: port reference %s, %.1f ps from the mean %.1f ps of %d top registers" $name $gap $mean [dict size $registers]]
    return [list -clock $clock -reference_pin $pin]
}

proc follow_helper {command code result operation} {
    if {[string match *sdc.tcl [lindex $command end]]} {
        proc ::at_mean_arrival {clock} { top_reference $clock }
    }
}

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
trace add execution source leave follow_helper
read_sdc $::env(FLAT_SDC)
trace remove execution source leave follow_helper
set clock [get_name [lindex [all_clocks] 0]]

# Report setup and hold of the whole block
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "flat: %s %s worst setup %.1f ps tns %.1f ps, worst hold %.1f ps tns %.1f ps" \
    $mode $corner $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
foreach label {setup hold} slack [list $setup $hold] {
    if {$slack < 0} {
        puts "flat: FAIL $label slack is negative"
        incr failures
    }
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1

# Sort register pins by name
set clock_pins [dict create]
set request_clocks [dict create]
set loop_ends [dict create]
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    dict set clock_pins [file dirname $name] $pin
    if {[regexp {^u_tile_(\d+)/u_request\.request\[} $name -> tile]} {
        dict lappend request_clocks $tile $pin
    }
}
foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {[regexp {^u_tile_(\d+)/u_(request\.request|wakeup\.\S+\.ready_reg)\S*/D$} $name -> tile]} {
        dict lappend loop_ends $tile $pin
    }
}
set copy_ends {}
foreach pin [all_registers -data_pins] {
    if {[regexp {^u_broadcast\.copy_\S+/D$} [get_full_name $pin]]} {
        lappend copy_ends $pin
    }
}

proc gather {table keys} {
    set found {}
    foreach key $keys {
        if {[dict exists $table $key]} {
            lappend found {*}[dict get $table $key]
        }
    }
    return $found
}

proc tile_pins {keys pattern} {
    set found {}
    foreach key $keys {
        lappend found {*}[get_pins u_tile_$key/$pattern]
    }
    return $found
}

# Worst path of a group, as {slack start end}, or empty
proc worst_path {side arguments} {
    set ends [find_timing_paths -path_delay $side {*}$arguments -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]] $end]
}

# Print setup and hold of a group
# A group that this mode must time fails when it has no path, and is only printed in other modes.
proc report_group {label arguments required} {
    upvar #0 failures failures
    foreach side {max min} check {setup hold} {
        set worst [worst_path $side $arguments]
        if {![llength $worst]} {
            if {$required} {
                puts "flat: FAIL $label $check finds no path"
                incr failures
            } else {
                puts "flat: $label $check none, untimed in this mode"
            }
            continue
        }
        lassign $worst slack start end
        set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
        puts [format "flat: %s %s %s %.1f ps from %s to %s" $verdict $label $check $slack $start $end]
        if {$slack < 0} {
            incr failures
        }
    }
}

# Arrival at each level crossing of a path, from the launching clock at the flop
proc crossings {label end} {
    upvar #0 clock_pins clock_pins clock clock
    set start [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
    set launch [lindex [clock_arrival [dict get $clock_pins $start] $clock] 1]
    set level ""
    foreach point [get_property $end points] {
        set name [get_full_name [get_property $point pin]]
        set here [expr {[regexp {^(u_tile_\d+)/} $name -> tile] ? $tile : "top"}]
        if {$level ne "" && $here ne $level} {
            puts [format "flat: %s enters %s at %.1f ps" $label $here [expr {[get_property $point arrival] - $launch}]]
        }
        set level $here
    }
}

# Time the one-cycle wakeup loop of each half
set functional [expr {$mode eq "func"}]
dict for {half members} $halves {
    set arguments [list -from [gather $request_clocks $members] -through [tile_pins $members peer_*] \
        -to [gather $loop_ends $members]]
    report_group "$half wakeup loop" $arguments $functional
    set worst [worst_path max $arguments]
    if {[llength $worst]} {
        crossings "$half wakeup loop" [lindex $worst 3]
    }
    report_group "$half through peer pins" [list -through [tile_pins $members peer_*]] $functional
}

# Time the other-half path, a register in the top between its two cycles
foreach {from to} {east west west east} {
    set source [dict get $halves $from]
    set target [dict get $halves $to]
    report_group "$from to $to bus to copy" [list -from [gather $request_clocks $source] \
        -through [tile_pins $source bus_*] -to $copy_ends] $functional
    report_group "$from to $to copy to $to" [list -through [tile_pins $target far_*] \
        -to [gather $loop_ends $target]] $functional
}

# Time the dispatch stage into every tile's write ports
set top_clocks {}
dict for {name pin} $clock_pins {
    if {![string match u_tile_* $name]} {
        lappend top_clocks $pin
    }
}
report_group "write ports from any register" [list -through [tile_pins $tiles wr_*]] $functional
foreach tile $tiles {
    set arguments [list -from $top_clocks -through [get_pins u_tile_$tile/wr_*]]
    report_group "dispatch to u_tile_$tile" $arguments $functional
    set worst [worst_path max $arguments]
    if {[llength $worst]} {
        crossings "dispatch to u_tile_$tile" [lindex $worst 3]
    }
}

# Time the paths inside each tile, with its clock pin driven by the top's tree
# Paths that leave a tile and come back to it through the top are cut first, which changes no
# clock arrival, so this step comes after every other path group.
set inside_clocks [dict create]
set inside_ends [dict create]
dict for {name pin} $clock_pins {
    if {[regexp {^u_tile_(\d+)/} $name -> tile]} {
        dict lappend inside_clocks $tile $pin
    }
}
foreach pin [all_registers -data_pins] {
    if {[regexp {^u_tile_(\d+)/} [get_full_name $pin] -> tile]} {
        dict lappend inside_ends $tile $pin
    }
}
foreach tile $tiles {
    set_false_path -from [dict get $inside_clocks $tile] -through [tile_pins $tile {bus_* issue_* scan_out*}] \
        -to [dict get $inside_ends $tile]
}
foreach side {max min} check {setup hold} {
    set worst {}
    foreach tile $tiles {
        set found [worst_path $side [list -from [dict get $inside_clocks $tile] -to [dict get $inside_ends $tile]]]
        if {[llength $found] && (![llength $worst] || [lindex $found 0] < [lindex $worst 0])} {
            set worst $found
        }
    }
    if {![llength $worst]} {
        puts "flat: FAIL inside the tiles $check finds no path"
        incr failures
        continue
    }
    lassign $worst slack start end
    set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
    puts [format "flat: %s inside the tiles %s %.1f ps from %s to %s" $verdict $check $slack $start $end]
    if {$slack < 0} {
        incr failures
    }
}

# Hold the skew limits on the core clock only
if {$clock ne "clk"} {
    puts "flat: skew is held to its limits on the core clock, not on $clock"
    finish
}

# Clock arrival at every register
set arrivals {}
set listing [open $::env(FLAT_ARRIVALS) w]
puts $listing "# register clock pin, early and late arrival in ps at $corner in $mode"
foreach pin [all_registers -clock_pins] {
    set times [clock_arrival $pin $clock]
    if {![llength $times]} continue
    set name [get_full_name $pin]
    dict set arrivals $name $times
    puts $listing "$name $times"
}
close $listing
puts "flat: [dict size $arrivals] register arrivals written to $::env(FLAT_ARRIVALS)"

proc middle {times} {
    lassign $times early late
    expr {($early + $late) / 2}
}

proc check_limit {label value limit} {
    upvar #0 failures failures
    set verdict [expr {$value > $limit ? "FAIL" : "PASS"}]
    puts [format "flat: %s %s %.1f ps (limit %.0f ps)" $verdict $label $value $limit]
    if {$value > $limit} {
        incr failures
    }
}

# Check the spread across the block
if {[dict size $arrivals] == 0} {
    puts "flat: FAIL no register has a clock arrival"
    exit 1
}
set middles [lmap {name times} $arrivals { middle $times }]
set spread [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
check_limit "skew across the block" $spread 100

# Leaf drivers of a pin's clock, from the pin back to the clock mux
proc clock_drivers {pin} {
    set chain {}
    while {1} {
        set driver {}
        foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
            if {[get_property $other direction] eq "output" && ![get_property $other is_hierarchical]} {
                set driver $other
            }
        }
        if {$driver eq ""} break
        lappend chain [get_full_name $driver]
        set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        if {[llength $inputs] != 1} break
        set pin [lindex $inputs 0]
    }
    return $chain
}

# Check the spread between tiles of one half
# A pair of tiles shares the clock path down to their last common driver, whose own derate gap is no
# skew between them, so it is taken off the late launch against the early capture. The limit is what
# the loop's data rows with their 5% derate and the 35 ps of setup uncertainty leave of the period:
# 79 ps at 850 MHz, where the rows are 0.86 of 1,176 ps.
set period [get_property [get_clocks $clock] period]
set half_skew_limit [expr {floor($period * (1.0 - 1.05 * $::env(FLAT_LOOP_ROWS)) - 35.0)}]
foreach tile $tiles {
    set late($tile) -1e9
    set early($tile) 1e9
    set drivers($tile) [clock_drivers [get_pins u_tile_$tile/clk]]
}
dict for {name times} $arrivals {
    if {[regexp {^u_tile_(\d+)/} $name -> tile]} {
        set early($tile) [expr {min($early($tile), [lindex $times 0])}]
        set late($tile) [expr {max($late($tile), [lindex $times 1])}]
    }
}
dict for {half members} $halves {
    set worst -1e9
    set pair ""
    foreach launch $members {
        foreach capture $members {
            if {$launch == $capture} continue
            set common ""
            foreach driver $drivers($launch) {
                if {$driver in $drivers($capture)} {
                    set common $driver
                    break
                }
            }
            set credit 0.0
            if {$common ne ""} {
                lassign [clock_arrival [get_pins $common] $clock] common_early common_late
                set credit [expr {$common_late - $common_early}]
            }
            set skew [expr {$late($launch) - $early($capture) - $credit}]
            if {$skew > $worst} {
                set worst $skew
                set pair "u_tile_$launch to u_tile_$capture, common to $common"
            }
        }
    }
    puts "flat: $half half worst pair $pair"
    check_limit "skew between tiles of the $half half, with derates" $worst $half_skew_limit
}

# Check the top's port registers against their mean
set port_registers {}
foreach pin [concat [get_fanout -from [get_ports {disp_* cpl_*}] -endpoints_only] \
    [get_fanin -to [get_ports {crd_return* iss_*}] -startpoints_only]] {
    set name [get_full_name $pin]
    set instance [file dirname $name]
    if {$instance ne "." && [dict exists $arrivals $instance/CLK]} {
        dict set port_registers $instance/CLK [middle [dict get $arrivals $instance/CLK]]
    }
}
if {![dict size $port_registers]} {
    puts "flat: FAIL no port register found"
    incr failures
} else {
    set values [dict values $port_registers]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set gap [tcl::mathfunc::max {*}[lmap value $values { expr {abs($value - $mean)} }]]
    puts [format "flat: %d port registers, mean clock arrival %.1f ps" [llength $values] $mean]
    check_limit "port registers from their mean" $gap 30
}
set tile_values [lmap {name times} $arrivals { if {[string match u_tile_* $name]} { middle $times } else continue }]
set top_values [lmap {name times} $arrivals { if {![string match u_tile_* $name]} { middle $times } else continue }]
puts [format "flat: mean clock arrival %.1f ps at the tiles' registers, %.1f ps at the top's" \
    [expr {[tcl::mathop::+ {*}$tile_values] / [llength $tile_values]}] \
    [expr {[tcl::mathop::+ {*}$top_values] / [llength $top_values]}]]

finish
