# Standalone hand-off constraints

set step $::env(HANDOFF_STEP)
set design $::env(HANDOFF_DESIGN)
set source_sdc $::env(HANDOFF_SDC)
set output $::env(HANDOFF_OUTPUT)
set source_read $::env(HANDOFF_SOURCE_READ)
set output_read $::env(HANDOFF_OUTPUT_READ)
set corner $::env(HANDOFF_CORNER)

# Stop on a missing input
set inputs [concat $::env(HANDOFF_LEFS) $::env(HANDOFF_LIBS) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $source_sdc]
if {$step eq "check"} {
    lappend inputs $output $source_read
}
foreach file $inputs {
    if {![file readable $file]} {
        puts "handoff: cannot read $file"
        exit 2
    }
}

# Load the level at the budget's corner
puts "handoff: $step $output"
puts "handoff: netlist $::env(HANDOFF_NETLIST), parasitics $::env(HANDOFF_SPEF)"
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)
puts "handoff: $design linked with [llength [get_cells *]] cells, parasitics read"

# Lines of a written SDC, its comments aside
proc constraint_lines {file} {
    set channel [open $file]
    set lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^#}]
    close $channel
    return $lines
}

# Compare the constraints that the copy gives alone with those that the source gave
if {$step eq "check"} {
    read_sdc $output
    if {[info commands ::at_mean_arrival] ne ""} {
        puts "handoff: FAIL $output still sources sign-off's sdc.tcl"
        exit 1
    }
    write_sdc $output_read
    set expected [constraint_lines $source_read]
    set found [constraint_lines $output_read]
    set differ 0
    foreach want $expected have $found {
        if {$want ne $have} {
            if {$differ < 5} {
                puts "handoff: differs from the source: '$want' against '$have'"
            }
            incr differ
        }
    }
    if {$differ > 0} {
        puts "handoff: FAIL $output gives $differ lines other than $source_sdc"
        exit 1
    }
    puts "handoff: PASS $output gives the constraints of $source_sdc, [llength $found] lines"
    exit 0
}

# Record what at_mean_arrival of sign-off's sdc.tcl resolves while the source constraints are read
set references {}
set signoff_script ""
proc record_reference {command code result operation} {
    set clock [lindex $command 1]
    set options [dict create {*}$result]
    if {![dict exists $options -reference_pin]} {
        error "handoff: at_mean_arrival gave no reference pin for $clock, so the clock tree was not seen"
    }
    set pin [get_full_name [dict get $options -reference_pin]]
    if {[dict exists $::references $clock] && [dict get $::references $clock] ne $pin} {
        error "handoff: $clock resolved to [dict get $::references $clock] and to $pin"
    }
    dict set ::references $clock $pin
}
proc follow_source {command code result operation} {
    if {$::signoff_script eq "" && [info commands ::at_mean_arrival] ne ""} {
        set ::signoff_script [file normalize [lindex $command end]]
        trace add execution ::at_mean_arrival leave record_reference
    }
}

# Read the source constraints on the built tree
set ::clock_tree_built 1
trace add execution source leave follow_source
read_sdc $source_sdc
trace remove execution source leave follow_source
if {![dict size $references]} {
    puts "handoff: $source_sdc takes no reference from at_mean_arrival"
    exit 2
}
write_sdc $source_read
puts "handoff: wrote $source_read, the constraints as read"

# Describe each resolved reference
set notes {}
dict for {clock pin} $references {
    set mean [mean_clock_arrival $clock]
    set register [get_pins $pin]
    if {[llength $register] != 1} {
        error "handoff: get_pins finds [llength $register] pins by the name $pin"
    }
    set early [get_property $register arrival_min_rise]
    set late [get_property $register arrival_max_rise]
    set middle [expr {($early + $late) / 2}]
    dict set notes $clock [list \
        [format "Resolved at %s: the register nearest the mean arrival of %s at the level's registers (%.1f ps) is" $corner $clock $mean] \
        [format "%s, at %.1f ps (early %.1f, late %.1f with the derates)." [file dirname $pin] $middle $early $late]]
    puts "handoff: $clock reference [file dirname $pin]/[file tail $pin], [format %.1f $middle] ps against the mean [format %.1f $mean] ps"
}

# Copy the source with the result of at_mean_arrival written in, and project files that it sources inlined
proc standalone {file} {
    set channel [open $file]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    set text {}
    foreach line $lines {
        if {[regexp {^\s*source\s+(.+?)\s*$} $line -> argument]} {
            set previous [info script]
            info script $file
            set path [file normalize [uplevel #0 [list subst $argument]]]
            info script $previous
            if {$path eq $::signoff_script} {
                lappend text "# The clocks are propagated, as sign-off's sdc.tcl set them once the tree was built."
                lappend text "set_propagated_clock \[all_clocks\]"
            } elseif {[file readable $path]} {
                lappend text "# Inlined from [file tail $path]"
                lappend text {*}[standalone $path]
            } else {
                error "handoff: $file sources $path, which is neither sign-off's sdc.tcl nor readable"
            }
        } elseif {[regexp {^\s*set\s+(\S+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> variable clock]} {
            if {![dict exists $::references $clock]} {
                error "handoff: $file asks for the reference of $clock, which at_mean_arrival did not give"
            }
            foreach note [dict get $::notes $clock] {
                lappend text "# $note"
            }
            lappend text "set $variable \[list -clock $clock -reference_pin \[get_pins {[dict get $::references $clock]}\]\]"
        } elseif {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built} $line]} {
            error "handoff: $file uses sign-off's sdc.tcl in a form that this script does not resolve: $line"
        } else {
            lappend text $line
        }
    }
    return $text
}

# Write the standalone constraints under a header that names their inputs
set body [standalone $source_sdc]
set libraries "the kit's $corner Liberty"
if {[llength $::env(HANDOFF_BLOCK_LIBS)]} {
    append libraries " and [join $::env(HANDOFF_BLOCK_LIBS) {, }]"
}
set header [list \
    "# [string trimleft [lindex $body 0] {# }], standalone" \
    "" \
    "# Generated by scripts/handoff_sdc.tcl from $source_sdc, whose port budgets count from" \
    "# a register that at_mean_arrival of sign-off's sdc.tcl picks. It was run on $::env(HANDOFF_NETLIST)," \
    "# $::env(HANDOFF_SPEF) and $libraries," \
    "# and the register it picked is written in below. Run make handoff again rather than editing this file." \
    "# Sign-off picks the register again at each corner, so at another corner than $corner the budgets here" \
    "# can count from a register a few picoseconds off that corner's mean."]
set channel [open $output w]
puts $channel [join [concat $header [lrange $body 1 end]] "\n"]
close $channel
puts "handoff: wrote $output"
