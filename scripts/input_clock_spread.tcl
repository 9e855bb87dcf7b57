# Clock spread at the input registers

set corner $::env(SPREAD_CORNER)
set failures 0

# Stop on a missing input
foreach name {SPREAD_DB SPREAD_SDC} {
    if {![file readable $::env($name)]} {
        puts "spread: FAIL cannot read $::env($name) ($name)"
        exit 2
    }
}

# Read the kit, the tile's view and the layout at one corner, as sign-off times a corner
foreach lef $::env(SPREAD_LEFS) {
    read_lef $lef
}
foreach library $::env(SPREAD_LIBS) {
    read_liberty $library
}
read_db $::env(SPREAD_DB)
source [file join $::env(FLOW_PLATFORM) setRC.tcl]
set_wire_rc -clock -layer M5
switch $::env(SPREAD_PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    extracted {
        source tools/layout.tcl
        extract_wires [file join $::env(FLOW_PLATFORM) rcx_patterns.rules]
    }
    default {
        puts "spread: FAIL no parasitics of kind $::env(SPREAD_PARASITICS)"
        exit 2
    }
}
set clock_tree_built 1
source $::env(SPREAD_SDC)
puts "spread: [file tail $::env(SPREAD_DB)] at $corner, parasitics $::env(SPREAD_PARASITICS)"

# Read the early and late arrival of the clock at a register's clock pin, in ps
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set at [string first "(clk ^) r " $text]
    if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
        return {}
    }
    list $early $late
}

# Find the reference of the port budgets
set at [lsearch $reference -reference_pin]
set reference_pin [expr {$at < 0 ? "" : [lindex $reference [expr {$at + 1}]]}]
if {$reference_pin eq ""} {
    puts "spread: FAIL the constraints give no reference pin"
    exit 2
}
lassign [clock_arrival $reference_pin] reference_early reference_late
if {$reference_early eq ""} {
    puts "spread: FAIL no arrival of clk at the reference [get_full_name $reference_pin]"
    exit 2
}
puts [format "spread: reference %s early %.1f late %.1f ps" [get_full_name $reference_pin] $reference_early $reference_late]

# Group the registers that the dispatch and completion inputs reach by their unit
set groups {
    dispatch {^u_dispatch\.}
    copies {^u_slot_copy}
    scoreboard {^u_scoreboard\.}
    completion {^u_broadcast\.}
}
set ends [get_fanout -from [get_ports {disp_valid* disp_op* cpl_valid* cpl_tag*}] -endpoints_only -flat]
set seen {}
foreach pin $ends {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $seen $name]} {
        continue
    }
    dict set seen $name 1
    set group other
    foreach {label pattern} $groups {
        if {[regexp $pattern $name]} {
            set group $label
            break
        }
    }
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
    if {$clock_pin eq ""} {
        puts "spread: FAIL $name has no clock pin"
        incr failures
        continue
    }
    set times [clock_arrival [lindex $clock_pin 0]]
    if {$times eq ""} {
        puts "spread: FAIL no arrival of clk at [get_full_name [lindex $clock_pin 0]]"
        incr failures
        continue
    }
    dict lappend arrivals $group $times
}

# Report each group's late arrivals against the reference's early one, which the hold check sets apart
puts "spread: group registers early_min late_mean late_max spread_max (ps)"
dict for {group times} $arrivals {
    set early [lmap pair $times {lindex $pair 0}]
    set late [lmap pair $times {lindex $pair 1}]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set max [tcl::mathfunc::max {*}$late]
    puts [format "spread: %s %d %.1f %.1f %.1f %.1f" $group [llength $times] [tcl::mathfunc::min {*}$early] $mean $max \
        [expr {$max - $reference_early}]]
}

# Report the port registers' largest gap from their mean, which the budgets bound to 30 ps
set port_registers {}
foreach side {inputs outputs} pins [list [get_fanout -from [get_ports {disp_* cpl_*}] -endpoints_only] \
    [get_fanin -to [get_ports {crd_return* iss_*}] -startpoints_only]] {
    set side_values {}
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
            continue
        }
        set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
        if {$clock_pin ne ""} {
            lassign [clock_arrival [lindex $clock_pin 0]] early late
            if {$early ne ""} {
                dict set port_registers [get_full_name $cell] [expr {($early + $late) / 2}]
                lappend side_values [expr {($early + $late) / 2}]
            }
        }
    }
    puts [format "spread: %s port registers %d, clock %.1f to %.1f ps, mean %.1f ps" $side [llength $side_values] \
        [tcl::mathfunc::min {*}$side_values] [tcl::mathfunc::max {*}$side_values] \
        [expr {[tcl::mathop::+ {*}$side_values] / [llength $side_values]}]]
}
set values [dict values $port_registers]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set gap [tcl::mathfunc::max {*}[lmap value $values { expr {abs($value - $mean)} }]]
puts [format "spread: %d port registers, mean %.1f ps, largest gap %.1f ps" [llength $values] $mean $gap]

# Report the worst hold and setup slack of the inputs with the cells that the layout holds
foreach {label ports} {dispatch {disp_valid* disp_op*} completion {cpl_valid* cpl_tag*}} {
    set hold [get_property [lindex [find_timing_paths -from [get_ports $ports] -path_delay min] 0] slack]
    set setup [get_property [lindex [find_timing_paths -from [get_ports $ports] -path_delay max] 0] slack]
    puts [format "spread: %s inputs hold slack %.1f ps, setup slack %.1f ps" $label $hold $setup]
}

if {$failures > 0} {
    puts "spread: FAIL $failures registers unread"
    exit 1
}
puts "spread: done"
