# Router's repair of a routed block

# Repair setup and hold on the extracted wires, routing and extracting again after each round
proc repair_routed {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules]
}
