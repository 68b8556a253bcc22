# ------------------------------------------------------------------------------
# pdn.tcl  Top power grid from the bump array to rails, tiles and SRAMs
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Bump array
# ==============================================================================
# Bumps stand at the centre of the SRAM cluster plus and minus half a pitch
# in both x and y, then every pitch, VDD where the column and row numbers
# add up even. Each SRAM then has a bump of each net within 33 um, one
# above the cluster and one below, where a row through the middle of the
# spine left one net's nearest bump 50 um off.
# Each bump sits over an M9 pair and an M8 pair, its own net's strap half a
# strap pitch off the bump centre, so the mesh offsets follow from the bump
# centres. Returns {VDD|VSS x y} for every bump whose two pairs lie inside
# the core.
set core     [[ord::get_db_block] getCoreArea]
set die      [[ord::get_db_block] getDieArea]
set core_x0  [um [$core xMin]]
set core_y0  [um [$core yMin]]
set bump_x0  [expr {[um [$die xMax]] / 2.0 - $bump_pitch / 2}]
set bump_y0  [expr {($spine_bottom + $spine_top) / 2.0 + $bump_pitch / 2}]

proc bump_array {} {
    global bump_x0 bump_y0 bump_pitch core strap_m8 strap_m9
    set reach_x [expr {[dict get $strap_m9 width] * 1.5 + [dict get $strap_m9 spacing]}]
    set reach_y [expr {[dict get $strap_m8 width] * 1.5 + [dict get $strap_m8 spacing]}]
    set i_low  [expr {int(ceil(([um [$core xMin]] + $reach_x - $bump_x0) / $bump_pitch))}]
    set i_high [expr {int(floor(([um [$core xMax]] - $reach_x - $bump_x0) / $bump_pitch))}]
    set j_low  [expr {int(ceil(([um [$core yMin]] + $reach_y - $bump_y0) / $bump_pitch))}]
    set j_high [expr {int(floor(([um [$core yMax]] - $reach_y - $bump_y0) / $bump_pitch))}]
    set bumps {}
    for {set i $i_low} {$i <= $i_high} {incr i} {
        for {set j $j_low} {$j <= $j_high} {incr j} {
            set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
            lappend bumps [list $net [expr {$bump_x0 + $i * $bump_pitch}] [expr {$bump_y0 + $j * $bump_pitch}]]
        }
    }
    return $bumps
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
# The M9 straps are the block's supply pins, under the bumps.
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
# A tile's supply pins are its M6 straps, joined where the M7 straps cross.
define_pdn_grid -macro -cells $tile_master -name tile_grid -voltage_domains CORE
add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# ==============================================================================
# SRAMs
# ==============================================================================
# The SRAMs' supply pins are M4 bars across the macro. Over each SRAM its
# own straps replace the core grid's M5 to M7, the M5 straps take the bars
# and the M7 straps join the core grid's M8.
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

# The tiles carry their own M5 and M6 straps. The core grid is kept off
# them by obstructions that stand only while the grid is built.
set tile_blocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} {
        continue
    }
    set box [$inst getBBox]
    foreach layer {M5 M6} {
        lappend tile_blocks [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

pdngen

foreach obstruction $tile_blocks {
    odb::dbObstruction_destroy $obstruction
}

# Feed points of each bump for sign-off: three points across the middle of
# the pad on each of its own net's M9 straps whose centre lies under the
# pad.
set pair_pitch [dict get $strap_m9 pitch]
set feed_shift [expr {([dict get $strap_m9 width] + [dict get $strap_m9 spacing]) / 2.0}]
foreach bump [bump_array] {
    lassign $bump net x y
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
