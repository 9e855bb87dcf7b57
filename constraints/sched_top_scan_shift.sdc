# Scheduler top, scan shift mode

# Scan shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Test controls
# Hold scan on, so the clock mux passes scan_clk to every flop and tile and the chains shift.
set_case_analysis 1 [get_ports {scan_mode scan_en}]
# Hold clk low, because the core clock is stopped during shift.
set_case_analysis 0 [get_ports clk]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
# Hold the outputs to the cells' own slew limit, which ports otherwise lack.
set_max_transition 320 [all_outputs]

# Tester ports from the mean clock arrival
source /opt/signoff/sdc.tcl
set reference [at_mean_arrival scan_clk]

# Scan chains
set_input_delay {*}$reference -max 2000 [get_ports scan_in*]
set_input_delay {*}$reference -min 0 [get_ports scan_in*]
set_output_delay {*}$reference -max 2000 [get_ports scan_out*]
set_output_delay {*}$reference -min 0 [get_ports scan_out*]

# Functional ports
# The tester holds or samples these at the shift clock too.
set_input_delay {*}$reference -max 2000 [get_ports {disp_* cpl_*}]
set_input_delay {*}$reference -min 0 [get_ports {disp_* cpl_*}]
set_output_delay {*}$reference -max 2000 [get_ports {crd_* iss_*}]
set_output_delay {*}$reference -min 0 [get_ports {crd_* iss_*}]

# Asynchronous reset
# Give rst_n a plain clock edge, not the tree's mean arrival, since the bound below ignores latency.
set_input_delay 0 -clock scan_clk [get_ports rst_n]
# Bound the wire of rst_n instead of timing it to scan_clk, because it has no clock and only
# enters the two-flop synchronizer beside its pin.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
# Drop the hold check of rst_n, which an unclocked input cannot meet by construction.
set_false_path -hold -from [get_ports rst_n]
