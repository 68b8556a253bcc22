# ------------------------------------------------------------------------------
# route.tcl  Compact top detailed route with hold kept for flat timing
# ------------------------------------------------------------------------------
# The release top's repeat of the routed hold repair is left out here: the
# compact top repeats it below, after its power recovery.
set skip_signoff_hold_repeat 1
source flow/jlte_top/route.tcl
source flow/jlte_top_compact/setup.tcl

# ==============================================================================
# Power recovery
# ==============================================================================
# A release may give the setup slack above its margin to smaller and
# regular threshold cells on the routed wires. The cells are placed and
# their nets routed again, and hold is repaired once more on the new wires.
if {$::release(route_recover)} {
    global_route -start_incremental
    repair_timing -recover_power 100 -setup_margin $::release(recover_setup_margin_ps)
    detailed_placement
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer    $top_layer \
        -droute_time_limit    $route_time_limit \
        -output_drc           [report_file 6_route.recover.drc.rpt] \
        -verbose 1
    read_budgets_on_wires
    repair_routed_hold_missed $hold_margin_routed \
        [list -ext_model_file $extraction_rules] \
        [list -droute_time_limit $route_time_limit]
    save_route "the power recovery"
}

# ==============================================================================
# Hold for flat timing
# ==============================================================================
# Release 2.0's flat timing counted the fabric ports' budgets from the mean
# clock arrival of every register, the tiles' own included, about 8 ps
# before the mean that the top's session sees, and read the fabric inputs'
# hold at -3.9 ps at FF against +4.3 ps in the top's session. Its grade
# therefore repeats the routed hold repair with a wider margin. A grade
# whose margin is the release top's own has no repeat, and a release may
# set a margin of its own.
set flat_hold_margin $::grade(route_hold_margin_ps)
if {$::release(route_hold_margin_ps) > 0} {
    set flat_hold_margin $::release(route_hold_margin_ps)
}
if {$flat_hold_margin > $hold_margin_routed} {
    repair_routed_hold_missed $flat_hold_margin \
        [list -ext_model_file $extraction_rules] \
        [list -droute_time_limit $route_time_limit]
    save_route "the hold repair for flat timing"
}
