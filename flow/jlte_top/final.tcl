# ------------------------------------------------------------------------------
# final.tcl  Top fill, extraction and hand-off files
# ------------------------------------------------------------------------------
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/report.tcl
source flow/jlte_top/setup.tcl

set ::clock_tree_built 1
load_top_scenes 6_route.odb
set_propagated_clock [all_clocks]

# ==============================================================================
# Fill
# ==============================================================================
filler_placement $fill_cells
global_connect
check_placement -verbose

# ==============================================================================
# Database, DEF and netlist
# ==============================================================================
# All three are written before extraction, which drops the router's patches.
save_stage 7_final

# ==============================================================================
# Parasitics and timing
# ==============================================================================
# The kit has one set of extraction rules. The file is read for each scene
# on its own, since one read for all left the fast corner's hold off.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [stage_file 7_final.spef]
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] [stage_file 7_final.spef]
}
if {$::release(budgets_on_wires)} {
    read_top_modes
    set_propagated_clock [all_clocks]
}
report_stage_timing 7_final
foreach mode {func shift mbist} {
    write_sdc -mode $mode [stage_file 7_final_$mode.sdc]
}
