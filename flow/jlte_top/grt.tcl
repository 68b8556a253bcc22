# ------------------------------------------------------------------------------
# grt.tcl  Top global route, repair on routes and antenna check
# ------------------------------------------------------------------------------
source $::env(FLOW_HOOKS)
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/report.tcl
source flow/jlte_top/setup.tcl

set ::clock_tree_built 1
load_top_scenes 4_cts.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_touch [get_cells $mode_cells]
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ==============================================================================
# Global route
# ==============================================================================
# Signals stay on M2 to M7; M8 and M9 carry only the supply mesh.
global_route \
    -congestion_report_file [report_file 5_grt.congestion.rpt] \
    -verbose
estimate_parasitics -global_routing
report_stage_timing 5_grt.route

# ==============================================================================
# Repair on global routes
# ==============================================================================
# A release may keep setup slack in hand, since the router takes the whole
# pass back when, timed in full, it leaves setup worse than it began, and
# the hold repair after it then pads every end that the pass had mended.
# Only the paths under the margin are changed: the full pass resizes and
# buffers paths that meet it too, and for one end 1.6 ps under its margin
# it added 463 buffers and rebuilt 351 cones of logic.
global_route -start_incremental
repair_design_with_case_ports
if {$::release(grt_setup_margin_ps) > 0} {
    repair_setup_under_margin $::release(grt_setup_margin_ps)
} else {
    repair_setup
}
repair_hold_missed $hold_margin_routed
detailed_placement
global_route -end_incremental
check_placement -verbose

# ==============================================================================
# Antennas
# ==============================================================================
# The kit states no antenna rules and has no diode cell. The check stays, so
# that a technology LEF with rules shows its violations here.
set antenna_violations [check_antennas -report_file [report_file 5_grt.antenna.rpt]]
if {$antenna_violations > 0} {
    error "grt: $antenna_violations antenna violations and no diode cell to repair them"
}

# ==============================================================================
# Reports and database
# ==============================================================================
estimate_parasitics -global_routing
report_stage_timing 5_grt
write_guides [stage_file 5_grt.guide]
save_stage 5_grt
