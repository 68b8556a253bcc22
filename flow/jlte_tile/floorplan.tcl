# ------------------------------------------------------------------------------
# floorplan.tcl  Tile outline, pins, taps and power grid
# ------------------------------------------------------------------------------
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/jlte_tile/setup.tcl

# ==============================================================================
# Netlist
# ==============================================================================
read_kit_lefs
read_kit_libs
read_verilog [stage_file 1_synth.v]
link_design $block_top
set_kit_rules
read_sdc $block_sdc

# ==============================================================================
# Scan flops
# ==============================================================================
# The swap comes first so that the outline counts the larger scan flops.
set swapped [swap_scan_flops scan_en]
puts "floorplan: $swapped flops swapped for scan flops"

# ==============================================================================
# Outline
# ==============================================================================
# The die is outline_aspect times as wide as it is tall, with core_margin
# all round. Its height solves (aH - 2m)(H - 2m) = A for the core area A,
# then snaps up to whole rows; the width snaps to whole sites.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$cell_area * $placement_allowance / $target_utilization}]

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

set a $outline_aspect
set m $core_margin
set height [expr {(2*$m*($a + 1) + sqrt(4*$m*$m*($a + 1)**2 - 4*$a*(4*$m*$m - $core_area))) / (2*$a)}]
set rows   [expr {int(ceil(($height - 2*$m) / $row_height))}]
set height [expr {$rows * $row_height + 2*$m}]
set sites  [expr {int(round(($a*$height - 2*$m) / $site_width))}]
set width  [expr {$sites * $site_width + 2*$m}]

# A grade with a fixed outline keeps that die, so that its abstract is a
# drop-in for the other grade's.
if {[info exists ::grade(tile_width_um)]} {
    set width  $::grade(tile_width_um)
    set height $::grade(tile_height_um)
    set rows   [expr {int(round(($height - 2*$m) / $row_height))}]
    set sites  [expr {int(round(($width - 2*$m) / $site_width))}]
}

puts [format "floorplan: cells %.1f um2, core %.1f um2, die %.3f x %.3f um (%d rows of %d sites), aspect %.4f" \
          $cell_area $core_area $width $height $rows $sites [expr {$width / $height}]]

initialize_floorplan \
    -die_area  [list 0 0 $width $height] \
    -core_area [list $m $m [expr {$width - $m}] [expr {$height - $m}]] \
    -site      $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ==============================================================================
# Pins, taps and power grid
# ==============================================================================
source flow/jlte_tile/pins.tcl

tapcell \
    -distance       $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R

source flow/jlte_tile/pdn.tcl

# ==============================================================================
# Placement guidance
# ==============================================================================
# Global placement keeps all but the port registers out of the edge band.
# The region holds every other cell, since a region is closed to cells
# outside it; placement removes it once the first global placement is done,
# so that buffers and the clock tree may later go anywhere. The region stops
# two rows short of the band, which leaves room for legalization.
source flow/common/guide.tcl

set port_cells [port_register_cells {clk rst_n scan_en test_mode scan_in* tile_id*}]
set core [$block getCoreArea]
set interior [odb::dbRegion_create $block interior]
odb::dbBox_create $interior \
    [$core xMin] [$core yMin] [$core xMax] \
    [expr {[$core yMax] - int($edge_band * $dbu) - 2 * [$site getHeight]}]

set cam_count 0
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [dict exists $port_cells [$inst getName]]} {
        continue
    }
    $interior addInst $inst
    if {[scan_name_matches [$inst getName] $cam_registers]} {
        incr cam_count
    }
}
if {$cam_count == 0} {
    error "floorplan: no instance matches the CAM patterns $cam_registers"
}
puts "floorplan: [dict size $port_cells] port cells in the edge band, $cam_count CAM registers below it"

save_stage 2_floorplan
