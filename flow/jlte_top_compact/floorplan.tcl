# ------------------------------------------------------------------------------
# floorplan.tcl  Compact top outline, tiles, SRAMs, grid and pins
# ------------------------------------------------------------------------------
source $::env(COMPACT_HOOKS)
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/jlte_top_compact/setup.tcl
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
# Width, tile pitch and core margins as in the release top, so that the
# tiles and the M7 straps over them keep their x positions.
top_outline

puts [format "floorplan: tile %.3f x %.3f um, pitch %.3f um, channel %.3f um, spine %d rows %.3f um, die %.3f x %.3f um, %.0f um2" \
          $tile_width $tile_height $tile_pitch $channel $spine_rows $spine $width $height [expr {$width * $height}]]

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
# Upright, in pairs at the two ends of the spine, where no wire runs past
# them: banks 0 and 1 at the west end, mirrored so that their pins face
# east into the spine, banks 2 and 3 at the east end at R0, pins facing
# west. The escape gap between the two SRAMs of a pair lets the outer one's
# pins reach M5. Their y is kept on the M4 track pitch, on which their pins
# lie.
set sram_y   [expr {round(($spine_bottom + $spine_top - $sram_height) / 2.0 / $sram_y_step) * $sram_y_step}]
if {$sram_y < $spine_bottom || $sram_y + $sram_height > $spine_top} {
    error "floorplan: the SRAMs, $sram_height um tall, do not fit the spine of $spine um"
}
set core_x0 [expr {$mx + $sram_halo}]
set core_x1 [expr {$width - $mx - $sram_halo}]
set sram_x [list \
    $core_x0 \
    [expr {$core_x0 + $sram_width + $escape_gap}] \
    [expr {$core_x1 - 2*$sram_width - $escape_gap}] \
    [expr {$core_x1 - $sram_width}]]
place_srams $sram_x $sram_y
set sram_west_end [expr {[um [[[lindex $srams 1] getBBox] xMax]] + $sram_band_clearance}]
set sram_east_end [expr {[um [[[lindex $srams 2] getBBox] xMin]] - $sram_band_clearance}]
puts [format "floorplan: SRAM pairs from the die edges to %.3f and from %.3f um, %.3f to %.3f um in y" \
          $sram_west_end $sram_east_end $sram_y [expr {$sram_y + $sram_height}]]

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
# Power grid and pins
# ==============================================================================
# The grid comes first, so that pins keep clear of the straps it draws.
source flow/jlte_top_compact/pdn.tcl
source flow/jlte_top_compact/pins.tcl

# ==============================================================================
# Layers of the tiles
# ==============================================================================
# The tile routes on M1 to M6 and the top only on M7 over it. The tile's
# abstract clears a window around each pin, which takes the pin net's own
# wire inside the tile out of the obstructions, so a top wire of another
# net in that window shorts to it: one such wire over tile 4 was the first
# routed layout's one LVS short. Each tile is therefore closed on M2 to M5
# but for the strip of its pins along the spine.
set pin_depth 0.0
foreach mterm [[$db findMaster $tile_master] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set pin_depth [expr {max($pin_depth, $tile_height - [um [$box yMin]])}]
        }
    }
}
set depth [ord::microns_to_dbu $pin_depth]
foreach inst $tiles {
    regexp {([0-9]+)$} [$inst getName] -> k
    set box [$inst getBBox]
    set y0  [expr {$k < 4 ? [$box yMin] : [$box yMin] + $depth}]
    set y1  [expr {$k < 4 ? [$box yMax] - $depth : [$box yMax]}]
    foreach layer {M2 M3 M4 M5} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$box xMin] $y0 [$box xMax] $y1
    }
}
puts [format "floorplan: tiles closed on M2 to M5 but for their %.3f um pin strips" $pin_depth]

# ==============================================================================
# Attach and port stages
# ==============================================================================
# The attach stage of tile k, but for its registers toward the histogram
# and run control, and the fabric port stage of channel k, with the gates
# that serve only them, are fenced into a band of the spine in front of
# tile k, beside the SRAMs where those stand in front of the tile.
# Placement removes the fences after its incremental pass. The loop stays
# apart from the release top's, which fences the attach stage alone and
# rounds the band to database units in its own way.
source flow/jlte_top/fences.tcl

foreach inst $tiles {
    regexp {([0-9]+)$} [$inst getName] -> k
    set x0 [um [[$inst getBBox] xMin]]
    set x1 [um [[$inst getBBox] xMax]]
    set x0 [expr {max($x0, $sram_west_end)}]
    set x1 [expr {min($x1, $sram_east_end)}]
    lassign [attach_band $k] y0 y1
    set attach  [stage_cells "u_attach$k.*" $attach_free]
    set fabport [stage_cells "u_fabport$k.*" $fabport_free]
    if {[llength $attach] == 0 || [llength $fabport] == 0} {
        error "floorplan: no registers match u_attach$k.* or u_fabport$k.*"
    }
    set region [odb::dbRegion_create $block attach$k]
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    foreach member [concat $attach $fabport] {
        if {[$member getRegion] eq "NULL"} {
            $region addInst $member
        }
    }
    puts "floorplan: [llength $attach] cells of u_attach$k and [llength $fabport] of u_fabport$k fenced in front of [$inst getName]"
}

# ==============================================================================
# Repair settings
# ==============================================================================
# Kept in the database for the release top's stage scripts that follow.
skip_noise_repair
keep_port_buffers

save_stage 2_floorplan
