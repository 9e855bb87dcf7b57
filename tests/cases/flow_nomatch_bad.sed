# Tile constraints with a constraint that matches nothing

# Add an input delay on a port that the tile lacks
$a set_input_delay 100 -clock clk [get_ports no_such_port]
