# Failing endpoints by class

fconfigure stdout -buffering line
set level $::env(CLASSES_LEVEL)
set corner $::env(CLASSES_CORNER)
set side [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$side eq "min" ? "hold" : "setup"}]

# Stop on a missing input
set inputs [concat $::env(CLASSES_LIBS) $::env(CLASSES_NETLIST) $::env(CLASSES_SPEF) $::env(CLASSES_SDC)]
foreach file $inputs {
    if {![file readable $file]} {
        puts "classes: FAIL cannot read $file"
        exit 2
    }
}

# Read the level as sign-off extracted it
foreach library $::env(CLASSES_LIBS) {
    read_liberty $library
}
read_verilog $::env(CLASSES_NETLIST)
link_design $level
read_spef $::env(CLASSES_SPEF)

# Time the built tree, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(CLASSES_SDC)
set_propagated_clock [all_clocks]
puts "classes: $level at $corner, [llength [get_cells *]] cells, constraints $::env(CLASSES_SDC)"

# Name the unit of a path's end: a port by its prefix, a pin of a tile by its group of pins, a
# register by the first level of its name
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[get_ports -quiet $name] ne ""} {
        regexp {^([a-z]+_?)} $name -> prefix
        return "port $prefix"
    }
    if {[regexp {^u_tile_(\d+)/([a-z]+)_} $name -> tile group]} {
        set half [expr {$tile >= 4 ? "west" : "east"}]
        return "$half tile pins ${group}_"
    }
    if {[regexp {^lane\[\d+\]\.u_lane} $name]} {
        return "write lanes"
    }
    if {[regexp {^(u_[a-z_]+)[.\[/]} $name -> unit]} {
        return $unit
    }
    return "other"
}

# Every end under the bound once, with its worst path; the bound is 0, the failing ends, unless given
set bound 0.0
if {[info exists ::env(CLASSES_BOUND)]} {
    set bound $::env(CLASSES_BOUND)
}
set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $bound -sort_by_slack]
puts "classes: [llength $paths] ends under $bound ps of $check slack"
set classes {}
foreach path $paths {
    set slack [get_property $path slack]
    set class "[unit_of [get_property $path startpoint]] to [unit_of [get_property $path endpoint]]"
    if {![dict exists $classes $class]} {
        dict set classes $class [list 0 $slack [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
    dict set classes $class [lreplace [dict get $classes $class] 0 0 \
        [expr {[lindex [dict get $classes $class] 0] + 1}]]
}

# Print each class, worst first
foreach {class figures} $classes {
    lassign $figures count worst start end
    puts [format "classes: %-44s %6d ends, worst %7.1f ps, %s to %s" $class $count $worst $start $end]
}
puts "classes: done"
