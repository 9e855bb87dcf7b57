# Timing-driven global placement

source [file join [file dirname [info script]] common.tcl]
read_stage
check_design

# Spread again from the first places, weighting nets by slack
global_placement -timing_driven -skip_initial_place -density $place_density

save_stage
