# Tile wakeup loop

# Report the loop's two halves: peer buses into the request flops, and request flops out to the own bus
set request [get_cells u_request.request*]
puts "flow: peer buses to request flops"
report_checks -path_delay max -from [get_ports peer_*] -to [get_pins -of_objects $request -filter "direction == input"] -fields {fanout cap slew} -digits 1
puts "flow: request flops to own bus"
report_checks -path_delay max -from $request -to [get_ports bus_*] -fields {fanout cap slew} -digits 1
