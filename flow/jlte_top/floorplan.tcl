# ------------------------------------------------------------------------------
# floorplan.tcl  Top outline, tiles, SRAMs, taps, grid and pins
# ------------------------------------------------------------------------------
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/jlte_top/setup.tcl
source flow/jlte_top/floorplan_procs.tcl

# ==============================================================================
# Netlist
# ==============================================================================
read_top_netlist

# ==============================================================================
# Scan flops
# ==============================================================================
set swapped [swap_scan_flops scan_en $scan_skip]
puts "floorplan: $swapped flops swapped for scan flops"

# ==============================================================================
# Macros by query
# ==============================================================================
find_macros

# ==============================================================================
# Outline
# ==============================================================================
top_outline

puts [format "floorplan: tile %.3f x %.3f um, pitch %.3f um, channel %.3f um, spine %.3f um, die %.3f x %.3f um" \
          $tile_width $tile_height $tile_pitch $channel $spine $width $height]

initialize_floorplan \
    -die_area  [list 0 0 $width $height] \
    -core_area [list $mx $m [expr {$width - $mx}] [expr {$height - $m}]] \
    -site      $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ==============================================================================
# Tiles
# ==============================================================================
place_tiles

# ==============================================================================
# SRAMs
# ==============================================================================
# Banks 0 and 1 west of the accumulator, mirrored so that their pins face
# east; banks 2 and 3 east of it at R0, pins facing west.
set centre_x [expr {$width / 2.0}]
set sram_y   [expr {round(($spine_bottom + $spine_top - $sram_height) / 2.0 / $sram_y_step) * $sram_y_step}]
set sram_x [list \
    [expr {$centre_x - $accumulator_gap/2 - 2*$sram_width - $escape_gap}] \
    [expr {$centre_x - $accumulator_gap/2 - $sram_width}] \
    [expr {$centre_x + $accumulator_gap/2}] \
    [expr {$centre_x + $accumulator_gap/2 + $sram_width + $escape_gap}]]
place_srams $sram_x $sram_y

# ==============================================================================
# Rows and taps
# ==============================================================================
# Rows are cut around the macros with a halo at the SRAMs' pin edges, and
# the pieces in the tile channels, too narrow for taps, are dropped.
tapcell \
    -distance       $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x   $sram_halo \
    -halo_width_y   [expr {2 * $row_height}] \
    -row_min_width  $row_min_width

# ==============================================================================
# Outer sides of the SRAM cluster
# ==============================================================================
# The SRAM grid replaces the core grid's M5 to M7 over each SRAM, so the
# core M6 straps stop at its edge. West of the westmost SRAM and east of the
# eastmost one, cells between the edge and the first M7 pair beyond it hang
# on that pair alone, and the row ends east of u_sram3 were the top's one
# IR hot spot (run top-ir-cluster). Placement is kept off that stretch.
set dbu       [[ord::get_db_block] getDbUnitsPerMicron]
set m7_x0     [expr {[um [[[ord::get_db_block] getCoreArea] xMin]] + [dict get $strap_m7 offset]}]
set m7_pitch  [dict get $strap_m7 pitch]
set m7_pair   [expr {2 * [dict get $strap_m7 width] + [dict get $strap_m7 spacing]}]
set by_x      [lsort -real -index 0 [lmap inst $srams {list [um [[$inst getBBox] xMin]] $inst}]]
set west      [lindex $by_x 0 1]
set east      [lindex $by_x end 1]
set y_low     [expr {[[$west getBBox] yMin] - 2 * round($row_height * $dbu)}]
set y_high    [expr {[[$west getBBox] yMax] + 2 * round($row_height * $dbu)}]

# The row end caps at the SRAM's halo stay outside the blockage.
proc fixed_cells_in {x_low x_high y_low y_high} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        if {[$inst isFixed] && ![$inst isBlock] && [$box xMax] > $x_low && [$box xMin] < $x_high \
                && [$box yMax] > $y_low && [$box yMin] < $y_high} {
            lappend cells $inst
        }
    }
    return $cells
}

set edge      [[$east getBBox] xMax]
set pair_x    [expr {round(($m7_x0 + ceil(([um $edge] - $m7_x0) / $m7_pitch) * $m7_pitch) * $dbu)}]
foreach inst [fixed_cells_in $edge $pair_x $y_low $y_high] {
    set edge [expr {max($edge, [[$inst getBBox] xMax])}]
}
odb::dbBlockage_create [ord::get_db_block] $edge $y_low $pair_x $y_high
puts [format "floorplan: no cells from %.2f to %.2f um east of %s" [um $edge] [um $pair_x] [$east getName]]

set edge      [[$west getBBox] xMin]
set pair_x    [expr {round(($m7_x0 + floor(([um $edge] - $m7_pair - $m7_x0) / $m7_pitch) * $m7_pitch + $m7_pair) * $dbu)}]
foreach inst [fixed_cells_in $pair_x $edge $y_low $y_high] {
    set edge [expr {min($edge, [[$inst getBBox] xMin])}]
}
odb::dbBlockage_create [ord::get_db_block] $pair_x $y_low $edge $y_high
puts [format "floorplan: no cells from %.2f to %.2f um west of %s" [um $pair_x] [um $edge] [$west getName]]

# ==============================================================================
# Power grid and pins
# ==============================================================================
# The grid comes first, so that pins keep clear of the straps it draws.
source flow/jlte_top/pdn.tcl

# ==============================================================================
# Rail stubs
# ==============================================================================
# The M1 and M2 rails take their supply where the core grid's M5 straps
# cross them. A row that ends between two M5 straps of a net, as the rows
# at the SRAMs' halos do, feeds its last stretch from one end only, over a
# rail 18 nm wide: a clock buffer at the start of the rows east of u_sram1,
# 3.7 um from the first M5 pair, dropped 6.45 mV of VDD, over the hot-spot
# floor (run signoff-sram-m7). Placement is kept off every such stretch,
# from the row's end to the first via of each net from its rail to M3.

# The x spans of a net's vias from the M2 rails up the grid, by the rail's y.
proc rail_feeds {net} {
    set feeds [dict create]
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq "M2"} {
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                dict lappend feeds $y [list [$box xMin] [$box xMax]]
            }
        }
    }
    return $feeds
}

# Each row's stretches beyond its first and last feed of either net. A row
# with no feed of a net is one stretch. The fixed end caps and taps in a
# stretch stay outside it.
proc rail_stubs {} {
    set feeds [dict create VDD [rail_feeds VDD] VSS [rail_feeds VSS]]
    set fixed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isFixed] && ![$inst isBlock]} {
            set box [$inst getBBox]
            dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set stubs [dict create]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
        set first $x_low
        set last  $x_high
        foreach net {VDD VSS} {
            set spans {}
            foreach y [list $y_low $y_high] {
                if {[dict exists $feeds $net $y]} {
                    foreach span [dict get $feeds $net $y] {
                        if {[lindex $span 0] >= $x_low && [lindex $span 1] <= $x_high} {
                            lappend spans $span
                        }
                    }
                }
            }
            if {[llength $spans] == 0} {
                set spans [list [list $x_high $x_low]]
            }
            set first [expr {max($first, [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]])}]
            set last  [expr {min($last, [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]])}]
        }
        set cells [expr {[dict exists $fixed $y_low] ? [dict get $fixed $y_low] : {}}]
        foreach cell $cells {
            lassign $cell cell_low cell_high
            if {$cell_low < $first && $cell_high > $x_low} {
                set x_low [expr {max($x_low, $cell_high)}]
            }
            if {$cell_low < $x_high && $cell_high > $last} {
                set x_high [expr {min($x_high, $cell_low)}]
            }
        }
        foreach stub [list [list $x_low $first] [list $last $x_high]] {
            if {[lindex $stub 1] > [lindex $stub 0]} {
                dict lappend stubs $stub [list $y_low $y_high]
            }
        }
    }
    return $stubs
}

# One blockage for each stretch of rows that share a stub's x range.
set stub_count 0
dict for {stub rows} [rail_stubs] {
    lassign $stub x_low x_high
    set rows [lsort -integer -index 0 $rows]
    lassign [lindex $rows 0] y_low y_high
    foreach row [lrange $rows 1 end] {
        if {[lindex $row 0] > $y_high} {
            odb::dbBlockage_create [ord::get_db_block] $x_low $y_low $x_high $y_high
            incr stub_count
            set y_low [lindex $row 0]
        }
        set y_high [expr {max($y_high, [lindex $row 1])}]
    }
    odb::dbBlockage_create [ord::get_db_block] $x_low $y_low $x_high $y_high
    incr stub_count
    if {[um [expr {$x_high - $x_low}]] > 1.0} {
        puts [format "floorplan: no cells on the rail stubs from %.3f to %.3f um, y %.3f to %.3f um" [um $x_low] [um $x_high] [um $y_low] [um $y_high]]
    }
}
puts "floorplan: $stub_count blockages over rail stubs"

source flow/jlte_top/pins.tcl

# ==============================================================================
# Attach stages
# ==============================================================================
# The registers of the attach stage of tile k, but for those toward the
# histogram and run control, and the gates that serve only them, are fenced
# into a band of the spine in front of tile k. Placement removes the fences
# after its incremental pass.
source flow/jlte_top/fences.tcl

foreach inst $tiles {
    regexp {([0-9]+)$} [$inst getName] -> k
    set box [$inst getBBox]
    lassign [attach_band $k] y0 y1
    set members [stage_cells "u_attach$k.*" $attach_free]
    if {[llength $members] == 0} {
        error "floorplan: no registers match u_attach$k.*"
    }
    set region [odb::dbRegion_create $block attach$k]
    odb::dbBox_create $region [$box xMin] [expr {int(round($y0 * $dbu))}] \
        [$box xMax] [expr {int(round($y1 * $dbu))}]
    foreach member $members {
        $region addInst $member
    }
    puts "floorplan: [llength $members] cells of u_attach$k fenced in front of [$inst getName]"
}

save_stage 2_floorplan
