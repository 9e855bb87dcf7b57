# Router commands of its own

# Align the tracks with the rows
proc align_routing_tracks {} {
    align_tracks
}

# Repair slew and load, ports under case analysis too, since the router otherwise leaves their loads unbuffered
proc repair_limits {} {
    repair_design -case_ports
}

# Build the clock tree within a skew limit, which the tree builder otherwise spends on timing
proc build_clock_tree {max_skew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Build the clock tree with the latency set on register clock pins built in as skew
proc build_clock_tree_with_pin_latency {max_skew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew -latency_as_skew
}

# Extract the routed wires for the timer
proc extract_wires {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Check the routed wires against the rules, routing nothing
proc check_routes {report} {
    detailed_route -check_only -output_drc $report
}

# Repair hold to a margin; with unpadded, only the ends that miss it get cells
proc repair_hold {margin unpadded} {
    if {$unpadded} {
        repair_timing -hold -hold_margin $margin -hold_missed_only
    } else {
        repair_timing -hold -hold_margin $margin
    }
}

# Open a trial of changes that close_trial keeps or takes back whole, with their wires and parasitics
proc open_trial {} {
    begin_trial
}

proc close_trial {keep} {
    if {$keep} {
        end_trial -keep
    } else {
        end_trial -undo
    }
}

# Set the repairs' effort and the percent of area that one percent of period is worth to them; a price
# of 0 keeps the router's own
proc set_repair_price {effort area_per_period} {
    set_effort $effort
    if {$area_per_period > 0} {
        set_opt_config -area_per_period $area_per_period
    }
}
