# ------------------------------------------------------------------------------
# route.tcl  Compact top detailed route with hold kept for flat timing
# ------------------------------------------------------------------------------
source flow/jlte_top/route.tcl
source flow/jlte_top_compact/setup.tcl

# ==============================================================================
# Hold for flat timing
# ==============================================================================
# Release 2.0's flat timing counted the fabric ports' budgets from the mean
# clock arrival of every register, the tiles' own included, about 8 ps
# before the mean that the top's session sees, and read the fabric inputs'
# hold at -3.9 ps at FF against +4.3 ps in the top's session. Its grade
# therefore repeats the routed hold repair with a wider margin. A grade
# whose margin is the release top's own has no repeat.
set flat_hold_margin $::grade(route_hold_margin_ps)
if {$flat_hold_margin > $hold_margin_routed} {
    repair_routed_hold_missed $flat_hold_margin \
        [list -ext_model_file $extraction_rules] \
        [list -droute_time_limit $route_time_limit]
    save_route "the hold repair for flat timing"
}
