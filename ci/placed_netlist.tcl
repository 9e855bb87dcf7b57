# Netlists of a placed block

# Read the cells and the layout
foreach library $::env(FLOW_LIBS) {
    read_liberty $library
}
read_db $::env(FLOW_INPUT)

# Write every connection
set output $::env(FLOW_OUTPUT)
write_verilog $output.v

# Write a copy without the ports that only the layout has
set block [ord::get_db_block]
set removed 0
foreach port [$block getBTerms] {
    foreach pattern $::env(FLOW_REMOVE_PORTS) {
        if {[string match $pattern [$port getName]]} {
            $port disconnect
            odb::dbBTerm_destroy $port
            incr removed
            break
        }
    }
}
if {$removed == 0} {
    error "flow: no port matches $::env(FLOW_REMOVE_PORTS)"
}
write_verilog ${output}_trimmed.v
puts "flow: wrote $output.v and ${output}_trimmed.v without $removed ports"
