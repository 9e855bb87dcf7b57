# Scheduler top, functional mode

# Core clock of the speed grade
source [file join [file dirname [info script]] clock_grades.tcl]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Test controls
# Hold scan off, so the clock mux passes clk and the flops take their functional inputs.
set_case_analysis 0 [get_ports {scan_mode scan_en}]
# Hold scan_clk low, because the tester stops it whenever the core clock runs.
set_case_analysis 0 [get_ports scan_clk]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
# A neighbouring unit drives each input through a mid-size buffer, and each output sees one
# such buffer's input and about 20 um of wire (4 fF).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
# Hold the outputs to the cells' own slew limit, which ports otherwise lack.
set_max_transition 320 [all_outputs]

# Port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk]

# Dispatch in
set_input_delay {*}$reference -max 530 [get_ports {disp_valid* disp_op*}]
set_input_delay {*}$reference -min 0 [get_ports {disp_valid* disp_op*}]

# Credits out
set_output_delay {*}$reference -max 530 [get_ports crd_return*]
set_output_delay {*}$reference -min 0 [get_ports crd_return*]

# Issue out
set_output_delay {*}$reference -max 470 [get_ports {iss_valid* iss_op*}]
set_output_delay {*}$reference -min 0 [get_ports {iss_valid* iss_op*}]

# Completion wakeup in
set_input_delay {*}$reference -max 590 [get_ports {cpl_valid* cpl_tag*}]
set_input_delay {*}$reference -min 0 [get_ports {cpl_valid* cpl_tag*}]

# Scan ports
# The chains carry no functional data in this mode and nothing outside reads them, so a tenth of
# a period each way keeps them timed without claiming the wires of the west tiles' chains.
set_input_delay {*}$reference -max [expr {round(0.1 * $period)}] [get_ports scan_in*]
set_input_delay {*}$reference -min 0 [get_ports scan_in*]
set_output_delay {*}$reference -max [expr {round(0.1 * $period)}] [get_ports scan_out*]
set_output_delay {*}$reference -min 0 [get_ports scan_out*]

# Asynchronous reset
# Give rst_n a plain clock edge, not the tree's mean arrival, since the bound below ignores latency.
set_input_delay 0 -clock clk [get_ports rst_n]
# Bound the wire of rst_n instead of timing it to clk, because it has no clock and only enters
# the two-flop synchronizer beside its pin.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
# Drop the hold check of rst_n, which an unclocked input cannot meet by construction.
set_false_path -hold -from [get_ports rst_n]
