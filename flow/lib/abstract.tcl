# Abstract and timing model

source [file join [file dirname [info script]] common.tcl]
read_db $::env(FLOW_INPUT)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Read the constraints without their input drivers, because the model would count the clock port's driver into every arc
rename set_driving_cell constraint_driving_cell
proc set_driving_cell {args} {}
read_clocked_constraints routing
rename set_driving_cell {}
rename constraint_driving_cell set_driving_cell

# Write the views of this session's one corner
set output $::env(FLOW_OUTPUT)
write_abstract_lef -bloat_occupied_layers $output.lef
write_timing_model -library_name $::env(FLOW_DESIGN)_$::env(FLOW_CORNER) $output\_$::env(FLOW_CORNER).lib
puts "flow: wrote $output.lef and $output\_$::env(FLOW_CORNER).lib"
