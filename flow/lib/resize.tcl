# Electrical and timing repair

source [file join [file dirname [info script]] common.tcl]
read_stage

# Put a buffer on every port that switches, so that the level above meets one cell of known drive and load
buffer_ports -inputs -outputs

# Buffer high-fanout nets such as the scan enable, then fix slew and load
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_limits

# Repair setup against ideal clocks, leaving hold to the clock tree stage
repair_timing -setup
puts "flow: setup wns [format %.1f [worst_slack -max]] ps after repair"

save_stage
