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

# ==============================================================================
# Modes and corners
# ==============================================================================
# From the clock tree on, a stage times both modes at both corners. The
# functional mode takes the scenes slow and fast that the corners make;
# shift gets scenes of its own.
proc load_stage_scenes {odb} {
    define_corners slow fast
    foreach lib $::env(KIT_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(KIT_LIBS_FAST) {
        read_liberty -corner fast $lib
    }
    read_db [stage_file $odb]
    set_kit_rules
    read_mode_constraints
    define_scene shift_slow -mode shift -liberty $::env(KIT_LIBS)
    define_scene shift_fast -mode shift -liberty $::env(KIT_LIBS_FAST)
}

# Reads both modes' constraints. Read again once the tree is built, so that
# the port budgets count from its mean arrival.
proc read_mode_constraints {} {
    read_sdc -mode func  $::block_sdc
    read_sdc -mode shift $::block_shift_sdc
    set_mode func
}

# Saves the database, a DEF for the early sign-off checks and the netlist.
proc save_stage {stem} {
    write_db      [stage_file $stem.odb]
    write_def     [stage_file $stem.def]
    write_verilog [stage_file $stem.v]
}
