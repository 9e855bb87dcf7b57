# Detailed placement

source [file join [file dirname [info script]] common.tcl]
read_stage

# Legalize, then improve wire length
detailed_placement
improve_placement
check_placement

save_stage
