# Electrical and timing repair

source [file join [file dirname [info script]] common.tcl]
read_stage

# Run the block's own part of the stage, where it has one
block_step resize

# Put a buffer on every port that switches, so that the level above meets one cell of known drive and load
buffer_ports -inputs -outputs

# Give the ports that port_buffer_ports names the cell port_buffer_cell in place of their buffer
if {$port_buffer_cell ne ""} {
    set swapped 0
    foreach port [get_ports $port_buffer_ports] {
        foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
            replace_cell [get_cells -of_objects $pin] $port_buffer_cell
            incr swapped
        }
    }
    puts "flow: $swapped port buffers made $port_buffer_cell"
}

# Buffer high-fanout nets such as the scan enable, then fix slew and load
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_limits

# Repair setup against ideal clocks, leaving hold to the clock tree stage
repair_timing -setup
puts "flow: setup wns [format %.1f [worst_slack -max]] ps after repair"

save_stage
