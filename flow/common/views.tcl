# ------------------------------------------------------------------------------
# views.tcl  Abstract LEF and one corner's timing view
# ------------------------------------------------------------------------------
# One session per corner: with several corners loaded, every view would get
# the slow corner's clock-to-output delays.
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl

set corner $::env(VIEW_CORNER)
set stage  [file rootname [file tail $::env(VIEW_DB)]]
set views  [stage_file views]
file mkdir $views

read_kit_libs
read_db $::env(VIEW_DB)
set_kit_rules

# ==============================================================================
# Clocks and parasitics
# ==============================================================================
# From the clock tree on, the port budgets count from the tree's mean
# arrival, so the SDC is read with the tree marked as built.
set stage_number [scan $stage %d]
set ::clock_tree_built [expr {$stage_number >= 4}]
read_sdc $::env(VIEW_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

if {$stage_number >= 6} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
puts [format "views: %s at %s, setup %.1f ps, hold %.1f ps" $stage $corner [worst_slack -max] [worst_slack -min]]

# ==============================================================================
# Views
# ==============================================================================
set top [[ord::get_db_block] getName]
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
if {$::env(VIEW_LEF) eq "1"} {
    source flow/common/abstract.tcl
}
