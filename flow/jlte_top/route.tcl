# ------------------------------------------------------------------------------
# route.tcl  Top detailed route on M2 to M7
# ------------------------------------------------------------------------------
source $::env(FLOW_HOOKS)
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/report.tcl
source flow/jlte_top/setup.tcl

set ::clock_tree_built 1
load_top_scenes 5_grt.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ==============================================================================
# Check, save and reports
# ==============================================================================
# The router's own check counts the violations left, one marker a line of
# its report. The database of a failed route is kept apart for diagnosis,
# and a clean one is saved and timed on extracted wires.
proc save_route {step} {
    global extraction_rules
    set drc_report [report_file 6_route.check.rpt]
    file delete $drc_report
    detailed_route -check_only -output_drc $drc_report
    if {![file exists $drc_report]} {
        error "route: the router's check wrote no report"
    }
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    puts "route: $violations violations after $step"
    if {$violations > 0} {
        write_db [stage_file 6_route.failed.odb]
        error "route: $violations violations left after $step"
    }
    save_stage 6_route

    extract_parasitics -for_timing -ext_model_file $extraction_rules
    read_budgets_on_wires
    report_stage_timing 6_route
}

# ==============================================================================
# Detailed route
# ==============================================================================
# M1 takes only the wires into cell pins, and no signal goes above M7. A
# route that has not converged within the time limit stops with its
# violations left, and the stage fails.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -droute_time_limit    $route_time_limit \
    -output_drc           [report_file 6_route.drc.rpt] \
    -verbose 1

# Repair on extracted wires: the first route lost 6 ps of hold at FF
# against its global routes, on ends that repair had left just over the
# margin.
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
read_budgets_on_wires
repair_routed_hold_missed $hold_margin_routed \
    [list -ext_model_file $extraction_rules] \
    [list -droute_time_limit $route_time_limit]

save_route "detailed route"

# ==============================================================================
# Hold kept for sign-off
# ==============================================================================
# Sign-off read the shift mode's hold from scan_en to
# u_attach1.spine_drn_data[13] at FF 11.0 ps worse than this session, at
# -2.9 ps against +8.1 ps (run signoff-sram-m7): its port budget counted
# from a register whose clock came 6.2 ps earlier on sign-off's extracted
# wires, and the capturing register's clock came 5.0 ps later. The routed
# hold repair is therefore repeated at 12 ps, which pads only the ends
# under it. The compact top repeats its own repair after its power
# recovery (flow/jlte_top_compact/route.tcl) and skips this one.
set signoff_hold_margin 12
if {![info exists skip_signoff_hold_repeat]} {
    repair_routed_hold_missed $signoff_hold_margin \
        [list -ext_model_file $extraction_rules] \
        [list -droute_time_limit $route_time_limit]
    save_route "the hold repair for sign-off"
}
