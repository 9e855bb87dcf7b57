# Top timing repair

# Repair the routed top on its extracted wires, with the scan enable free for hold as after the tree
# The global route's estimates read the dispatch stage about 300 ps later than the placement's, and
# the repairs on them were taken back, so the top's last repair of setup is made here.
source [file join [file dirname [info script]] .. .. tools routed_repair.tcl]
read_clocked_constraints routing
report_slack "routed"
unset_case_analysis [get_ports $scan_enable]
repair_routed $setup_margin $hold_margin [file join $platform rcx_patterns.rules]
set_case_analysis 0 [get_ports $scan_enable]
read_parasitics routing
report_slack "repaired on routes"
