# Timing-driven global placement

source [file join [file dirname [info script]] common.tcl]
read_stage
check_design

# Spread again from the first places, weighting nets by slack
# A block that sets place_keeps_netlist has the placer add and size no cell, leaving that to the repairs
set keep_option [expr {$place_keeps_netlist ? "-keep_resize_below_overflow 0" : ""}]
global_placement -timing_driven -skip_initial_place -density $place_density {*}$keep_option

save_stage
