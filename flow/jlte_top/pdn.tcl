# ------------------------------------------------------------------------------
# pdn.tcl  Top power grid from the bump array to rails, tiles and SRAMs
# ------------------------------------------------------------------------------

# ==============================================================================
# Bump array
# ==============================================================================
# Bumps stand at the centre of the SRAM cluster plus and minus half a pitch
# in both x and y, then every pitch, VDD where the column and row numbers
# add up even. Each SRAM then has a bump of each net within 33 um, one
# above the cluster and one below, where a row through the middle of the
# spine left one net's nearest bump 50 um off.
set die      [[ord::get_db_block] getDieArea]
set bump_x0  [expr {[um [$die xMax]] / 2.0 - $bump_pitch / 2}]
set bump_y0  [expr {($spine_bottom + $spine_top) / 2.0 + $bump_pitch / 2}]

# ==============================================================================
# Grids
# ==============================================================================
build_top_grid

# ==============================================================================
# Feed points
# ==============================================================================
foreach bump [bump_array] {
    print_feed_points {*}$bump
}
