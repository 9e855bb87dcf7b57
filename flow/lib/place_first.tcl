# First global placement

source [file join [file dirname [info script]] common.tcl]
read_stage

# Spread the cells by wire length alone, for the scan order
global_placement -density $place_density

save_stage
