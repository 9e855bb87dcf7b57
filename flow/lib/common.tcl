# Shared stage setup

# Read the kit
set platform $::env(FLOW_PLATFORM)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach library $::env(FLOW_LIBS) {
    read_liberty $library
}

# Read the block's settings
set block_dir $::env(FLOW_BLOCK_DIR)
source [file join $block_dir setup.tcl]

# Load the previous stage with its constraints and wire values
proc read_stage {} {
    read_db $::env(FLOW_INPUT)
    read_constraints
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    source [file join $::platform setRC.tcl]
    set_dont_use $::env(FLOW_DONT_USE)
}

# Run the block's own part of a stage, where it has one
proc block_step {name} {
    set script [file join $::block_dir $name.tcl]
    if {[file exists $script]} {
        puts "flow: $script"
        uplevel #0 [list source $script]
    }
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
