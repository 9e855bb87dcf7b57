# Netlist of a placed layout

# Read the cells and the layout
foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Write the connections
write_verilog $::env(NETLIST_OUT)
