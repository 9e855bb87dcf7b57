# Settings of the small block
set core_utilization 0.52
set signal_layers M2-M6
set clock_layers M4-M6
set scan_chains 2
