# Tile settings

# Rows and taps
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set core_margin 1.08

# Size the core for 52% of the cell area after the scan swap. The tile's synthesized netlist holds
# 3,150 um2 of cells at 32 entries, and the scan twins of its 3,836 flops add 280 um2, so the core side
# is sqrt(3,429 / 0.52) = 81.2 um, rounded up to 301 rows (81.27 um), and the die is 83.43 um square.
set core_utilization 0.52

# Routing layers, M6 being the tile's top layer
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Scan
set scan_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$}
set scan_twin_name {SDFHx\1_ASAP7_75t_\2}
set scan_chains 2
set scan_enable scan_en
set scan_input scan_in
set scan_output scan_out

# Placement
set place_density 0.60
set max_fanout 24

# Clock tree, estimated on M5 where its trunk runs
set clock_wire_layer M5
set clock_max_skew 30

# Repair after the tree. Hold keeps 8 ps beyond the constraints' 10 ps, because flat timing of the top
# read hold inside a block a few picoseconds worse than the block alone.
set setup_margin 0
set hold_margin 8

# Routing
set route_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
