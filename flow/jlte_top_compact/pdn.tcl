# ------------------------------------------------------------------------------
# pdn.tcl  Compact top power grid with a grid on each turned SRAM
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Bump array
# ==============================================================================
# Four rows at 25 and 75 um either side of the spine's centre line, and
# columns on the die's centre line and every pitch from it, VDD where the
# column and row numbers add up even. The outermost columns then stand over
# the SRAM pairs at the spine's ends, with a bump of each net 25 um above
# and below every SRAM's centre. Columns 25 um either side of the centre,
# as in the release top, left the pairs 10 to 47 um from the nearest column,
# and every SRAM was an IR hot spot (run top-compact-signoff). Each bump
# sits over an M9 pair and an M8 pair, its own net's strap half a strap
# pitch off the bump centre, so the mesh offsets follow from the bump
# centres. Returns {VDD|VSS x y} for every bump whose two pairs lie inside
# the core and whose pad lies inside the die.
set core     [[ord::get_db_block] getCoreArea]
set die      [[ord::get_db_block] getDieArea]
set core_x0  [um [$core xMin]]
set core_y0  [um [$core yMin]]
set bump_x0  [expr {[um [$die xMax]] / 2.0}]
set bump_y0  [expr {($spine_bottom + $spine_top) / 2.0 + $bump_pitch / 2}]

proc bump_array {} {
    global bump_x0 bump_y0 bump_pitch bump_pad core die strap_m8 strap_m9
    set reach_x [expr {[dict get $strap_m9 width] * 1.5 + [dict get $strap_m9 spacing]}]
    set reach_y [expr {[dict get $strap_m8 width] * 1.5 + [dict get $strap_m8 spacing]}]
    set x_low   [expr {max([um [$core xMin]] + $reach_x, [um [$die xMin]] + $bump_pad / 2)}]
    set x_high  [expr {min([um [$core xMax]] - $reach_x, [um [$die xMax]] - $bump_pad / 2)}]
    set y_low   [expr {max([um [$core yMin]] + $reach_y, [um [$die yMin]] + $bump_pad / 2)}]
    set y_high  [expr {min([um [$core yMax]] - $reach_y, [um [$die yMax]] - $bump_pad / 2)}]
    set i_low  [expr {int(ceil(($x_low - $bump_x0) / $bump_pitch - 1e-6))}]
    set i_high [expr {int(floor(($x_high - $bump_x0) / $bump_pitch + 1e-6))}]
    set j_low  [expr {int(ceil(($y_low - $bump_y0) / $bump_pitch - 1e-6))}]
    set j_high [expr {int(floor(($y_high - $bump_y0) / $bump_pitch + 1e-6))}]
    set bumps {}
    for {set i $i_low} {$i <= $i_high} {incr i} {
        for {set j $j_low} {$j <= $j_high} {incr j} {
            set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
            lappend bumps [list $net [expr {$bump_x0 + $i * $bump_pitch}] [expr {$bump_y0 + $j * $bump_pitch}]]
        }
    }
    return $bumps
}

set bump_rows [lsort -unique -real [lmap bump [bump_array] {lindex $bump 2}]]
if {[llength $bump_rows] != 4} {
    error "pdn: [llength $bump_rows] bump rows fit the die, expected 4"
}

# Offset of the first strap of a pair whose VDD strap is centred half a
# pair pitch before the bump centre.
proc mesh_offset {strap centre origin} {
    dict with strap {}
    set first [expr {$centre - ($width + $spacing) / 2.0 - $width / 2.0 - $origin}]
    return [expr {fmod(fmod($first, $pitch) + $pitch, $pitch)}]
}
dict set strap_m9 offset [mesh_offset $strap_m9 $bump_x0 $core_x0]
dict set strap_m8 offset [mesh_offset $strap_m8 $bump_y0 $core_y0]

# ==============================================================================
# Core grid
# ==============================================================================
# As in the release top, so that the M7 straps cross the tiles' M6 supply
# pins at the same x. The M9 straps are the block's supply pins.
define_pdn_grid -name top_grid -voltage_domains CORE -starts_with POWER -pins M9

add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
    add_pdn_stripe -grid top_grid -layer $layer \
        -width   [dict get $strap width] \
        -spacing [dict get $strap spacing] \
        -pitch   [dict get $strap pitch] \
        -offset  [dict get $strap offset]
}

add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top_grid -layers {M7 M8}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ==============================================================================
# Tiles
# ==============================================================================
define_pdn_grid -macro -cells $tile_master -name tile_grid -voltage_domains CORE
add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# ==============================================================================
# SRAMs
# ==============================================================================
# As in the release top: the SRAMs' supply pins are M4 bars across the
# macro, and over each SRAM its own straps replace the core grid's M5 to M7.
# The M5 straps cross every bar, the M7 straps join the core grid's M8.
define_pdn_grid -macro -cells $sram_master -name sram_grid -voltage_domains CORE
foreach {layer strap} [list M5 $sram_strap_m5 M6 $sram_strap_m6 M7 $sram_strap_m7] {
    add_pdn_stripe -grid sram_grid -layer $layer \
        -width   [dict get $strap width] \
        -spacing [dict get $strap spacing] \
        -pitch   [dict get $strap pitch] \
        -offset  [dict get $strap offset]
}
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}
add_pdn_connect -grid sram_grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid sram_grid -layers {M7 M8}

# ==============================================================================
# Obstructions while the grid is built
# ==============================================================================
# The tiles carry their own M5 and M6 straps. The core grid is kept off
# them by obstructions that stand only while the grid is built.
set grid_blocks {}
foreach inst $tiles {
    set box [$inst getBBox]
    foreach layer {M5 M6} {
        lappend grid_blocks [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

pdngen

foreach obstruction $grid_blocks {
    odb::dbObstruction_destroy $obstruction
}

# ==============================================================================
# Feed points
# ==============================================================================
# Three points across the middle of each bump's pad on every M9 strap of
# its own net whose centre lies under the pad, for sign-off.
set pair_pitch [dict get $strap_m9 pitch]
set feed_shift [expr {([dict get $strap_m9 width] + [dict get $strap_m9 spacing]) / 2.0}]
foreach bump [bump_array] {
    lassign $bump net x y
    puts [format "pdn: bump %s %.3f %.3f" $net $x $y]
    set first [expr {$net eq "VDD" ? $x - $feed_shift : $x + $feed_shift}]
    set reach [expr {int(ceil($bump_pad / $pair_pitch))}]
    for {set k -$reach} {$k <= $reach} {incr k} {
        set strap_x [expr {$first + $k * $pair_pitch}]
        if {abs($strap_x - $x) > $bump_pad / 2.0} {
            continue
        }
        foreach dy {-6 0 6} {
            puts [format "pdn: source %s M9 %.3f %.3f" $net $strap_x [expr {$y + $dy}]]
        }
    }
}
