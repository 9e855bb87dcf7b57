# Changes on the routed block

source [file join [file dirname [info script]] common.tcl]
read_db $::env(FLOW_INPUT)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Run the block's own changes, where it has any
if {![block_step eco]} {
    puts "flow: no changes"
}

save_stage
