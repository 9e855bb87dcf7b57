# Tile constraints, functional mode

# Core clock of the speed grade
source [file join [file dirname [info script]] clock_grades.tcl]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Hold the scan enable low, because shifting is timed in its own mode
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Top drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4.0 [all_outputs]

# Limit the slew at the outputs, where the top's wires begin
set_max_transition 100 [all_outputs]

# Count port budgets from the mean clock arrival of the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Control from top registers
set control [get_ports {rst policy}]
set_input_delay {*}$outside -max [expr {0.30 * $period}] $control
set_input_delay {*}$outside -min 0 $control

# Write ports
set write [get_ports {wr_valid* wr_payload* wr_dst* wr_src0* wr_src1* wr_bcast* wr_ready* wr_mask*}]
set_input_delay {*}$outside -max [expr {0.70 * $period}] $write
set_input_delay {*}$outside -min 0 $write

# Same-half peer buses on the wakeup loop
set peer [get_ports {peer_valid* peer_tag* peer_final* peer_cancel*}]
set_input_delay {*}$outside -max [expr {0.44 * $period}] $peer
set_input_delay {*}$outside -min 0 $peer

# Far buses and completion tags from top registers
set registered [get_ports {far_valid* far_tag* far_final* far_cancel* cpl_valid* cpl_tag*}]
set_input_delay {*}$outside -max [expr {0.30 * $period}] $registered
set_input_delay {*}$outside -min 0 $registered

# Own wakeup bus
set bus [get_ports {bus_valid bus_tag* bus_final bus_cancel}]
set_output_delay {*}$outside -max [expr {0.74 * $period}] $bus
set_output_delay {*}$outside -min 0 $bus

# Issue word and valid
set issue [get_ports {issue_valid issue_word*}]
set_output_delay {*}$outside -max [expr {0.55 * $period}] $issue
set_output_delay {*}$outside -min 0 $issue

# Scan data, timed in functional mode as well
set_input_delay {*}$outside -max [expr {0.30 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.30 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
