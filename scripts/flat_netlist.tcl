# Level netlist for flat timing

foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}
read_db $::env(FLAT_DB)
puts "flat: read $::env(FLAT_DB)"

# Write the netlist without taps and fillers
write_verilog -remove_cells $::env(FLAT_PHYSICAL_CELLS) $::env(FLAT_NETLIST)
puts "flat: wrote $::env(FLAT_NETLIST)"

# Take the wire values of the level's own flow
set platform $::env(FLOW_PLATFORM)
source $::env(FLAT_SETUP)
source [file join $platform setRC.tcl]
if {[info exists clock_wire_layer]} {
    set_wire_rc -clock -layer $clock_wire_layer
}

# Extract the routed wires, or estimate them from the routes or the places
set parasitics $::env(FLAT_PARASITICS)
switch $parasitics {
    extracted {
        extract_parasitics -for_timing -ext_model_file [file join $platform rcx_patterns.rules]
        write_spef $::env(FLAT_SPEF)
    }
    global_routing -
    placement {
        estimate_parasitics -$parasitics -spef_file $::env(FLAT_SPEF)
    }
    default {
        error "flat: no parasitics of kind $parasitics"
    }
}
puts "flat: wrote $::env(FLAT_SPEF) ($parasitics)"
