# ------------------------------------------------------------------------------
# final.tcl  Tile fill, extraction and hand-off files
# ------------------------------------------------------------------------------
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/report.tcl
source flow/jlte_tile/setup.tcl

set ::clock_tree_built 1
load_stage_scenes 6_route.odb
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
# The hand-off netlist leaves out the fillers and taps, which have no logic.
save_stage 7_final
set physical_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        dict set physical_cells [$master getName] 1
    }
}
write_verilog -remove_cells [dict keys $physical_cells] [stage_file 7_final.v]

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
report_stage_timing 7_final
write_sdc -mode func  [stage_file 7_final.sdc]
write_sdc -mode shift [stage_file 7_final_shift.sdc]
