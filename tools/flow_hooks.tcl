# ------------------------------------------------------------------------------
# flow_hooks.tcl  Router commands and options beyond OpenROAD's
# ------------------------------------------------------------------------------
# The stage scripts of the top and the ECO scripts of both levels call these
# procedures by name, so that the commands and options that only laypnr
# takes stay in this folder. Each procedure runs its command as the scripts
# ran it inline before, with the same arguments in the same order.

# Hold repair of the endpoints that miss hold, with the margin given
proc repair_hold_missed {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Setup repair that changes only the cells of failing paths
proc repair_failing_setup {} {
    repair_timing -setup -few_cells
}

# The same, for the paths under the setup margin given
proc repair_setup_under_margin {margin} {
    repair_timing -setup -setup_margin $margin -few_cells
}

# Electrical repair that also buffers the ports held by case analysis
proc repair_design_with_case_ports {} {
    repair_design -case_ports
}

# Rebalancing of a built clock tree after sinks were added, within the skew
# given
proc rebalance_clock_tree {max_skew} {
    repair_clock_tree -max_skew $max_skew
}

# Hold repair of the missed endpoints on extracted wires of a routed
# database, with the extraction and detailed route options given
proc repair_routed_hold_missed {margin extract_args route_args} {
    repair_routed_timing \
        -hold_margin  $margin \
        -hold_args    {-hold_missed_only} \
        -extract_args $extract_args \
        -route_args   $route_args
}
