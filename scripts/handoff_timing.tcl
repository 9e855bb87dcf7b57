# Timing of the handed-off top

fconfigure stdout -buffering line
set failures 0

# Stop on a missing input
set inputs [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_BLOCK_LIBS) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)]
foreach file $inputs {
    if {![file readable $file]} {
        puts "handoff-check: FAIL cannot read $file"
        exit 2
    }
}
puts "handoff-check: netlist $::env(HANDOFF_NETLIST)"
puts "handoff-check: blocks [join $::env(HANDOFF_BLOCK_LIBS) {, }]"
puts "handoff-check: parasitics $::env(HANDOFF_SPEF), constraints $::env(HANDOFF_SDC)"

# Stop on any command that errors
if {[catch {

    # Read the kit's and the blocks' Liberty
    foreach library [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_BLOCK_LIBS)] {
        read_liberty $library
    }
    puts "handoff-check: read [llength $::env(HANDOFF_LIBS)] kit libraries and [llength $::env(HANDOFF_BLOCK_LIBS)] of blocks"

    # Link the top and count cells without a timing view
    read_verilog $::env(HANDOFF_NETLIST)
    link_design sched_top
    set cells [get_cells -hierarchical *]
    set unlinked {}
    foreach cell $cells {
        if {[get_property $cell liberty_cell] eq "NULL" && ![get_property $cell is_hierarchical]} {
            lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
        }
    }
    puts "handoff-check: sched_top linked, [llength $cells] cells, [llength $unlinked] of them without a Liberty cell"
    if {[llength $unlinked] > 0} {
        puts "handoff-check: FAIL unlinked cells: [join [lrange $unlinked 0 9] {, }]"
        incr failures
    }

    # Read the wires and count drivers without them
    # Tie cells drive no wire of their own, and neither does an output left open, such as the sum of a
    # full adder whose carry alone is used, so neither counts. The timer names the net of an open pin NULL.
    read_spef $::env(HANDOFF_SPEF)
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set bare {}
    foreach line [split $annotation "\n"] {
        set pin [string trim $line]
        if {![regexp {^\S+/\S+$} $pin] || [regexp {/(H|L|CON)$} $pin]} continue
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        if {$net ne "" && $net ne "NULL"} {
            lappend bare $pin
        }
    }
    puts "handoff-check: parasitics read, [llength $bare] drivers other than ties without them"
    if {[llength $bare] > 0} {
        puts "handoff-check: FAIL drivers without parasitics: [join [lrange $bare 0 9] {, }]"
        incr failures
    }

    # Read the constraints and list unconstrained endpoints
    read_sdc $::env(HANDOFF_SDC)
    puts "handoff-check: constraints read, clocks [lmap clock [all_clocks] { get_name $clock }]"
    with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
    set endpoints [lmap line [lrange [split [string trim $unconstrained] "\n"] 1 end] { string trim $line }]
    puts "handoff-check: [llength $endpoints] unconstrained endpoints"
    if {[string trim $unconstrained] ne ""} {
        puts "handoff-check: FAIL unconstrained endpoints: [join [lrange $endpoints 0 9] {, }]"
        incr failures
    }

    # Report setup and hold at this corner
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "handoff-check: worst setup slack %.1f ps, tns %.1f ps" $setup [total_negative_slack -max]]
    puts [format "handoff-check: worst hold slack %.1f ps, tns %.1f ps" $hold [total_negative_slack -min]]
    foreach label {setup hold} slack [list $setup $hold] {
        if {$slack < 0} {
            puts "handoff-check: note, $label slack is negative, which this check reports and does not judge"
        }
    }
    report_checks -path_delay max -digits 1
    report_checks -path_delay min -digits 1

} message]} {
    puts "handoff-check: FAIL a command failed: $message"
    exit 2
}

# End with the verdict
if {$failures > 0} {
    puts "handoff-check: FAIL $failures items"
    exit 1
}
puts "handoff-check: PASS, the handed-off top links, reads its wires and is constrained everywhere"
exit 0
