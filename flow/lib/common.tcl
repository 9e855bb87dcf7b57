# Shared stage setup

# Read the kit
set platform $::env(FLOW_PLATFORM)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}

# Read the slow corner alone, or both corners where the stage repairs hold
if {[info exists ::env(FLOW_FAST_LIBS)]} {
    define_corners slow fast
    foreach library $::env(FLOW_LIBS) {
        read_liberty -corner slow $library
    }
    foreach library $::env(FLOW_FAST_LIBS) {
        read_liberty -corner fast $library
    }
} else {
    foreach library $::env(FLOW_LIBS) {
        read_liberty $library
    }
}

# Read the router's own commands, which live with the tools
source [file join [file dirname [info script]] .. .. tools layout.tcl]

# Repair and placement settings that a block may change, at the values that a block without them had
set hold_unpadded 0
set hold_delay_cells none
set delay_cell_pattern HB*xp67_ASAP7_75t_*
set port_buffer_cell {}
set port_buffer_ports {}
set place_keeps_netlist 0
set route_power_recovery 0
set repair_effort normal
set repair_area_per_period 0
set core_rows 0

# Read the block's settings
set block_dir $::env(FLOW_BLOCK_DIR)
source [file join $block_dir setup.tcl]

# Apply the settings of one run, each NAME=VALUE, over the block's own
if {[info exists ::env(FLOW_SET)]} {
    foreach setting $::env(FLOW_SET) {
        if {![regexp {^([a-z_]+)=(.*)$} $setting -> name value]} {
            error "flow: setting '$setting' is not NAME=VALUE"
        }
        if {![info exists $name]} {
            error "flow: $name is no setting of [file tail $block_dir]"
        }
        set $name $value
        puts "flow: setting $name = $value"
    }
}

# Load the previous stage with its constraints and wire values
proc read_stage {} {
    read_db $::env(FLOW_INPUT)
    read_constraints
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_repair_settings
}

# Give the repairs the effort and the price of period that the settings ask for, where they differ
# from the router's own
proc set_repair_settings {} {
    if {$::repair_effort ne "normal" || $::repair_area_per_period > 0} {
        set_repair_price $::repair_effort $::repair_area_per_period
        puts "flow: repairs at $::repair_effort effort, 1% of period worth $::repair_area_per_period% of area"
    }
}

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    set_wire_values
    set_dont_use $::env(FLOW_DONT_USE)
    if {$::hold_delay_cells eq "every"} {
        unset_dont_use $::delay_cell_pattern
    }
}

proc set_wire_values {} {
    source [file join $::platform setRC.tcl]
    if {[info exists ::clock_wire_layer]} {
        set_wire_rc -clock -layer $::clock_wire_layer
    }
}

# Load a stage that has a clock tree. The wires are estimated or extracted ahead of the constraints, so
# that the port budgets count from the tree's mean arrival as sign-off measures it.
proc read_clocked_stage {parasitics} {
    read_db $::env(FLOW_INPUT)
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    read_clocked_constraints $parasitics
    set_repair_settings
}

# Extraction drops the router's patches, so a stage saves its layout before it extracts
proc read_clocked_constraints {parasitics} {
    set_wire_values
    read_parasitics $parasitics
    set ::clock_tree_built 1
    read_constraints
    read_parasitics $parasitics
}

proc read_parasitics {parasitics} {
    switch $parasitics {
        placement {
            estimate_parasitics -placement
        }
        routing {
            extract_wires [file join $::platform rcx_patterns.rules]
        }
        default {
            error "flow: no parasitics of kind $parasitics"
        }
    }
}

# Print setup and hold slack at each corner of the session
proc report_slack {label} {
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        set setup [worst_slack -max -corner $corner]
        set setup_total [total_negative_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        set hold_total [total_negative_slack -min -corner $corner]
        puts [format "flow: %s %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" \
            $label $corner $setup $setup_total $hold $hold_total]
    }
}

# Repair hold at the margin of the block's settings, after the tree or at global route
# The kit's delay cells, which the list of cells not to use bars, are freed for the repairs that
# hold_delay_cells names: tree, both (tree and global route) or every (every step).
proc repair_hold_at {stage} {
    set delay_cells [expr {$::hold_delay_cells eq "both" || ($::hold_delay_cells eq "tree" && $stage eq "tree")}]
    if {$delay_cells} {
        unset_dont_use $::delay_cell_pattern
    }
    repair_hold $::hold_margin $::hold_unpadded
    if {$delay_cells} {
        set_dont_use $::delay_cell_pattern
    }
}

# Run the block's own part of a stage, where it has one
proc block_step {name} {
    set script [file join $::block_dir $name.tcl]
    if {[file exists $script]} {
        puts "flow: $script"
        uplevel #0 [list source $script]
        return 1
    }
    return 0
}

# Stop on unconstrained endpoints and on unconnected supply pins
proc check_design {} {
    set listing [file join [file dirname $::env(FLOW_INPUT)] unconstrained.txt]
    check_setup -verbose -unconstrained_endpoints > $listing
    if {[file size $listing] > 0} {
        error "flow: unconstrained endpoints, listed in $listing"
    }
    set floating 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr floating
            }
        }
    }
    if {$floating > 0} {
        error "flow: $floating supply pins are not connected"
    }
    puts "flow: every endpoint is constrained and every supply pin connected"
}

# Write the stage as a database and as DEF
proc save_stage {} {
    set output $::env(FLOW_OUTPUT)
    write_db $output.odb
    write_def $output.def
    puts "flow: wrote $output.odb and $output.def"
}
