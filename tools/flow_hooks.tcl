# ------------------------------------------------------------------------------
# flow_hooks.tcl  Router repair steps beyond OpenROAD's options
# ------------------------------------------------------------------------------
# The ECO scripts call these procedures by name, so that the options that
# only laypnr takes stay in this folder.

# Hold repair of the endpoints that miss hold, with the margin given
proc repair_hold_missed {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Electrical repair that also buffers the ports held by case analysis
proc repair_design_with_case_ports {} {
    repair_design -case_ports
}
