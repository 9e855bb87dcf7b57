# Gate-level synthesis

# Read the slow corner libraries
set_thread_count $::env(SYNTH_THREADS)
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}

# Keep flops on cells that have a scan twin
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the source, so that sign-off can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top $::env(DESIGN) {*}$::env(SYNTH_RTL)
link_design $::env(DESIGN)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build for the clock, keeping the inner stages when the equivalence check asks for them
set stage_options {}
if {[info exists ::env(SYNTH_STAGES)]} {
    set stage_options [list -stages $::env(SYNTH_STAGES)]
}
synthesize -effort $::env(SYNTH_EFFORT) {*}$stage_options

# Write results
write_netlist -flat $::env(SYNTH_NETLIST)
report_cell_usage -flat
report_design_area
report_checks -path_count 5
report_wns
report_tns
