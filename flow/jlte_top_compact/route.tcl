# ------------------------------------------------------------------------------
# route.tcl  Compact top detailed route with hold kept for flat timing
# ------------------------------------------------------------------------------
source flow/jlte_top/route.tcl
source flow/jlte_top_compact/setup.tcl

# ==============================================================================
# Hold for flat timing
# ==============================================================================
# Flat timing counts the fabric ports' budgets from the mean clock arrival
# of every register, the tiles' own included, which comes about 8 ps before
# the mean that the top's session sees. The fabric inputs, whose registers
# stand at the spine's edge, read that much worse there: -3.9 ps at FF
# against +4.3 ps in the top's session. Routed hold repair therefore runs
# once more with a margin that covers it.
repair_routed_hold_missed $flat_hold_margin \
    [list -ext_model_file $extraction_rules] \
    [list -droute_time_limit $route_time_limit]

save_route "the hold repair for flat timing"
