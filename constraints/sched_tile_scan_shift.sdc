# Tile constraints, scan shift

# Scan shift clock on the core clock pin
set period 10000.0
create_clock -name scan_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Hold the scan enable high while shifting
set_case_analysis 1 [get_ports scan_en]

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
set outside [at_mean_arrival scan_clk]

# Scan chains
set_input_delay {*}$outside -max [expr {0.30 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.30 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional inputs keep their core clock budgets in picoseconds
set control [get_ports {rst policy}]
set write [get_ports {wr_valid* wr_payload* wr_dst* wr_src0* wr_src1* wr_bcast* wr_ready* wr_mask*}]
set peer [get_ports {peer_valid* peer_tag* peer_final* peer_cancel*}]
set registered [get_ports {far_valid* far_tag* far_final* far_cancel* cpl_valid* cpl_tag*}]
set_input_delay {*}$outside -max 353 $control
set_input_delay {*}$outside -max 823 $write
set_input_delay {*}$outside -max 517 $peer
set_input_delay {*}$outside -max 353 $registered
set_input_delay {*}$outside -min 0 [concat $control $write $peer $registered]

# Functional outputs keep their core clock budgets in picoseconds
set bus [get_ports {bus_valid bus_tag* bus_final bus_cancel}]
set issue [get_ports {issue_valid issue_word*}]
set_output_delay {*}$outside -max 870 $bus
set_output_delay {*}$outside -max 647 $issue
set_output_delay {*}$outside -min 0 [concat $bus $issue]
