# Planned repeater trees of the dispatch broadcast

# Each bit of a slot's word leaves the dispatch register in the middle of the north strip for the
# crossbar, the scoreboard and the lanes' matches along it. Timing-driven placement buffers these nets
# for cells that are still moving; a planned trunk each way along the strip, with one stage a stage
# length, replaces those buffers, and its nets are kept from the later repairs.
if {!$broadcast_plan} {
    return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc place_of {inst} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    list [expr {($x + [$master getWidth] / 2.0) / $::dbu}] [expr {($y + [$master getHeight] / 2.0) / $::dbu}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Collect the buffers below a net and the load pins where they end, each as {x y pin}
proc buffer_tree {net} {
    set buffers {}
    set loads {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch] && [output_net $inst] ne "NULL"} {
                lappend buffers [$inst getName]
                lappend nets [output_net $inst]
            } else {
                lappend loads [list {*}[place_of $inst] "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    list $buffers $loads
}

# Find the slot word registers, and the nets of the inverters that they drive
set roots {}
foreach inst [$block getInsts] {
    if {[regexp {^u_dispatch\.op\\?\[([0-9]+)\\?\]} [$inst getName] -> bit] && $bit % $broadcast_op_width < $broadcast_word_width} {
        lappend roots [output_net $inst]
    }
}
if {[llength $roots] == 0} {
    error "flow: no slot word register of u_dispatch found"
}
puts "flow: [llength $roots] slot word registers feed the broadcast"

set drivers {}
set removed {}
while {[llength $roots] > 0} {
    set roots [lassign $roots net]
    lassign [buffer_tree $net] buffers loads
    lappend removed {*}$buffers
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [[$iterm getInst] getName]
        }
    }
    foreach load $loads {
        set inst [$block findInst [file dirname [lindex $load 2]]]
        if {[string match INV* [[$inst getMaster] getName]] && [llength [[output_net $inst] getITerms]] > 2} {
            lappend roots [output_net $inst]
        }
    }
}

# Take out the buffers that placement put into those nets, which leaves each driver with all its loads
if {[llength $removed] > 0} {
    remove_buffers $removed
}
puts "flow: [llength $removed] buffers of placement taken out of [llength $drivers] broadcast nets"

# Drive loads from a new buffer at their middle, and return its input as a load
set planned 0
proc drive {loads cell} {
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 0 }]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / [llength $loads]}]
    set name broadcast[incr ::planned]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap load $loads { sta::find_pin [lindex $load 2] }] \
        -location [list $x $y] -buffer_name $name -net_name $name]
    list $x $y "[get_name $buffer]/A"
}

# Keep a stage within the fanout, putting groups of its loads along the strip behind leaf buffers
proc within_fanout {loads} {
    if {[llength $loads] <= $::broadcast_fanout} {
        return $loads
    }
    set sorted [lsort -real -index 0 $loads]
    set grouped {}
    for {set i 0} {$i < [llength $sorted]} {incr i $::broadcast_fanout} {
        lappend grouped [drive [lrange $sorted $i [expr {$i + $::broadcast_fanout - 1}]] $::broadcast_leaf_cell]
    }
    return $grouped
}

# Build each way from the far end inwards, so that a stage drives its own loads and the next stage out,
# and drive the near loads and the first stages from a root buffer beside the register, whose scan
# flop is too weak for them
set roots {}
foreach driver_name $drivers {
    set driver [$block findInst $driver_name]
    set net [output_net $driver]
    lappend roots [$net getName]
    set loads [lindex [buffer_tree $net] 1]
    lassign [place_of $driver] driver_x
    set stages {}
    foreach load $loads {
        set offset [expr {[lindex $load 0] - $driver_x}]
        set side [expr {$offset < 0 ? "west" : "east"}]
        dict lappend stages [list $side [expr {int(abs($offset) / $broadcast_stage_um)}]] $load
    }
    set near [expr {[dict exists $stages {west 0}] ? [dict get $stages {west 0}] : {}}]
    if {[dict exists $stages {east 0}]} {
        lappend near {*}[dict get $stages {east 0}]
    }
    foreach side {west east} {
        set outer {}
        set indices [lmap key [dict keys $stages] { expr {[lindex $key 0] eq $side && [lindex $key 1] > 0 ? [lindex $key 1] : [continue]} }]
        foreach index [lsort -integer -decreasing $indices] {
            set stage_loads [dict get $stages [list $side $index]]
            if {$outer ne ""} {
                lappend stage_loads $outer
            }
            set outer [drive [within_fanout $stage_loads] $broadcast_cell]
        }
        if {$outer ne ""} {
            lappend near $outer
        }
    }
    drive [within_fanout $near] $broadcast_root_cell
}
puts "flow: $planned buffers planned for [llength $roots] broadcast nets"

# Keep the planned nets from the later repairs, which may still size the registers and the buffers
set kept [get_nets -quiet broadcast*]
set_dont_touch $kept
puts "flow: [llength $kept] broadcast nets kept as planned"
