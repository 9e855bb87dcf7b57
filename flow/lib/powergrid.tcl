# Power grid

source [file join [file dirname [info script]] common.tcl]
read_stage

# Build the block's grid
block_step powergrid
pdngen

save_stage
