# ------------------------------------------------------------------------------
# stage.tcl  Loading and saving the database of a flow stage
# ------------------------------------------------------------------------------

proc stage_file {name} {
    return [file join $::env(FLOW_BUILD) $name]
}

proc report_file {name} {
    return [file join $::env(FLOW_BUILD) reports $name]
}

# Starts a stage from the database that the previous one saved.
proc load_stage {odb sdc} {
    read_kit_libs
    read_db [stage_file $odb]
    set_kit_rules
    read_sdc $sdc
}

# Saves the database, a DEF for the early sign-off checks and the netlist.
proc save_stage {stem} {
    write_db      [stage_file $stem.odb]
    write_def     [stage_file $stem.def]
    write_verilog [stage_file $stem.v]
}
