# ------------------------------------------------------------------------------
# kit.tcl  ASAP7 views, wire values and cell bars
# ------------------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)

# ==============================================================================
# Views
# ==============================================================================
# The LEFs are read only when a stage starts from a netlist; a saved
# database carries them.
proc read_kit_lefs {} {
    foreach lef $::env(KIT_LEFS) {
        read_lef $lef
    }
}

proc read_kit_libs {} {
    foreach lib $::env(KIT_LIBS) {
        read_liberty $lib
    }
}

# ==============================================================================
# Wire values and barred cells
# ==============================================================================
proc set_kit_rules {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(KIT_DONT_USE)
}

# ==============================================================================
# Setup repair
# ==============================================================================
# Setup repair first keeps to regular and low threshold cells. Where the
# grade allows SLVT and paths still fail, a second pass lifts the SLVT bar
# and changes only the cells of the failing paths, so that SLVT cells stand
# where a path needs them and hold buffers stay regular.
proc repair_setup {} {
    repair_timing -setup
    set slvt [expr {[info exists ::env(KIT_SLVT)] ? $::env(KIT_SLVT) : ""}]
    if {$slvt eq "" || [sta::worst_slack -max] >= 0} {
        return
    }
    unset_dont_use $slvt
    set_dont_use [lsearch -all -inline -not -exact $::env(KIT_DONT_USE) $slvt]
    source $::env(FLOW_HOOKS)
    repair_failing_setup
    set_dont_use $slvt
}
