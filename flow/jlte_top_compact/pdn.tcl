# ------------------------------------------------------------------------------
# pdn.tcl  Compact top power grid with a grid on each turned SRAM
# ------------------------------------------------------------------------------

# ==============================================================================
# Bump array
# ==============================================================================
# Four rows at 25 and 75 um either side of the spine's centre line, and
# columns on the die's centre line and every pitch from it, VDD where the
# column and row numbers add up even. The outermost columns then stand over
# the SRAM pairs at the spine's ends, with a bump of each net 25 um above
# and below every SRAM's centre. Columns 25 um either side of the centre,
# as in the release top, left the pairs 10 to 47 um from the nearest column,
# and every SRAM was an IR hot spot (run top-compact-signoff).
set die      [[ord::get_db_block] getDieArea]
set bump_x0  [expr {[um [$die xMax]] / 2.0}]
set bump_y0  [expr {($spine_bottom + $spine_top) / 2.0 + $bump_pitch / 2}]

set bump_rows [lsort -unique -real [lmap bump [bump_array] {lindex $bump 2}]]
if {[llength $bump_rows] != 4} {
    error "pdn: [llength $bump_rows] bump rows fit the die, expected 4"
}

# ==============================================================================
# Grids
# ==============================================================================
# The release top's grids, so that the M7 straps cross the tiles' M6 supply
# pins at the same x. Over each SRAM the M7 straps run at the compact top's
# own pitch. The SRAM grid's straps take the grade's widths: at 1.2 GHz the
# SRAM power for IR rises to 5.66 mW and the outer SRAM of the east pair
# became a VDD hot spot with the release widths.
dict set sram_strap_m5 width $::grade(sram_strap_m5_um)
dict set sram_strap_m6 width $::grade(sram_strap_m6_um)
dict set sram_strap_m7 width $::grade(sram_strap_m7_um)
build_top_grid

# ==============================================================================
# Feed points
# ==============================================================================
foreach bump [bump_array] {
    lassign $bump net x y
    puts [format "pdn: bump %s %.3f %.3f" $net $x $y]
    print_feed_points $net $x $y
}
