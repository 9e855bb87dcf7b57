# Fill and final timing

source [file join [file dirname [info script]] common.tcl]
read_db $::env(FLOW_INPUT)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill every gap in the rows and join the fillers to the supplies
filler_placement $fill_cells
global_connect
check_placement
save_stage

# Time the final wires at both corners, in the functional mode
read_clocked_constraints routing
report_slack "final"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Time the shift paths' hold as well, with the scan enable free
unset_case_analysis [get_ports $scan_enable]
report_slack "scan enable free"
