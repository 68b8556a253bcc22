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
