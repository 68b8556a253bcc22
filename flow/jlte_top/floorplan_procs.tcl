# ------------------------------------------------------------------------------
# floorplan_procs.tcl  Floorplan steps shared by the release and compact tops
# ------------------------------------------------------------------------------

# ==============================================================================
# Netlist
# ==============================================================================
proc read_top_netlist {} {
    global sram_lef tile_lef block_top block_sdc
    read_kit_lefs
    read_lef $sram_lef
    read_lef $tile_lef
    read_kit_libs
    read_verilog [stage_file 1_synth.v]
    link_design $block_top
    set_kit_rules
    read_sdc $block_sdc
}

# ==============================================================================
# Macros by query
# ==============================================================================
proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Instances of a master, sorted by the number at the end of their name.
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index
            lappend found [list $index $inst]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Sets the tiles and SRAMs in index order, their sizes and the site's, in
# um, and the database handles db, block and dbu.
proc find_macros {} {
    global tile_master sram_master site_name
    global db block dbu tiles srams tile_width tile_height sram_width sram_height row_height site_width
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    set tiles [instances_of $tile_master]
    set srams [instances_of $sram_master]
    if {[llength $tiles] != 8 || [llength $srams] != 4} {
        error "floorplan: found [llength $tiles] tiles and [llength $srams] SRAMs, expected 8 and 4"
    }

    set tile_width   [um [[$db findMaster $tile_master] getWidth]]
    set tile_height  [um [[$db findMaster $tile_master] getHeight]]
    set sram_width   [um [[$db findMaster $sram_master] getWidth]]
    set sram_height  [um [[$db findMaster $sram_master] getHeight]]

    foreach lib [$db getLibs] {
        set site [$lib findSite $site_name]
        if {$site ne "NULL"} {
            break
        }
    }
    set row_height [um [$site getHeight]]
    set site_width [um [$site getWidth]]
}

# ==============================================================================
# Outline
# ==============================================================================
proc lcm_um {a b} {
    set a [ord::microns_to_dbu $a]
    set b [ord::microns_to_dbu $b]
    set product [expr {$a * $b}]
    while {$b} {
        set b [expr {$a % [set a $b]}]
    }
    return [um [expr {$product / $a}]]
}

# The tile pitch is the largest multiple of the track step that keeps the
# channel at 10 um or less. Width: four tiles and three channels; height:
# two tiles and the spine between them. The core margin is rounded up to
# whole rows in y and in x to a common multiple of the site and the track
# step, so that the tiles at the core's edges stand on both grids. Sets the
# sizes in um.
proc top_outline {} {
    global site_width track_step core_margin row_height tile_width tile_height spine_rows
    global x_step mx m tile_pitch channel spine width height spine_bottom spine_top
    set x_step     [lcm_um $site_width $track_step]
    set mx         [expr {ceil($core_margin / $x_step - 1e-6) * $x_step}]
    set m          [expr {ceil($core_margin / $row_height - 1e-6) * $row_height}]
    set tile_pitch [expr {floor(($tile_width + 10.0) / $track_step + 1e-6) * $track_step}]
    set channel    [expr {$tile_pitch - $tile_width}]
    set spine      [expr {$spine_rows * $row_height}]
    set width      [expr {2*$mx + 3*$tile_pitch + $tile_width}]
    set height     [expr {2*$m + 2*$tile_height + $spine}]

    set spine_bottom [expr {$m + $tile_height}]
    set spine_top    [expr {$spine_bottom + $spine}]
}

# ==============================================================================
# Tiles
# ==============================================================================
# Tiles 0 to 3 form the bottom row at R0 with their pin edge facing up into
# the spine, tiles 4 to 7 the top row at MX with the pin edge facing down,
# both from west to east.
proc place_tiles {} {
    global tiles mx m tile_pitch spine_top
    foreach inst $tiles {
        regexp {([0-9]+)$} [$inst getName] -> k
        set column [expr {$k % 4}]
        set x [expr {$mx + $column * $tile_pitch}]
        if {$k < 4} {
            place_macro -macro_name [$inst getName] -location [list $x $m] -orientation R0 -exact
        } else {
            place_macro -macro_name [$inst getName] -location [list $x $spine_top] -orientation MX -exact
        }
        $inst setPlacementStatus FIRM
    }
}

# ==============================================================================
# SRAMs
# ==============================================================================
# At the x positions given in um, rounded to the track step, all at y:
# banks 0 and 1 mirrored so that their pins face east, banks 2 and 3 at R0
# with their pins facing west.
proc place_srams {sram_x sram_y} {
    global srams track_step
    foreach inst $srams x $sram_x orient {MY MY R0 R0} {
        set x [expr {round($x / $track_step) * $track_step}]
        place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
    }
}

# ==============================================================================
# Attach bands
# ==============================================================================
# Lower and upper y, in um, of the attach band in front of tile k
proc attach_band {k} {
    global attach_band_rows row_height spine_bottom spine_top
    set band [expr {$attach_band_rows * $row_height}]
    if {$k < 4} {
        return [list $spine_bottom [expr {$spine_bottom + $band}]]
    }
    return [list [expr {$spine_top - $band}] $spine_top]
}

# ==============================================================================
# Power grid
# ==============================================================================
# Bumps stand every pitch from bump_x0 and bump_y0, VDD where the column
# and row numbers add up even. Returns {VDD|VSS x y} for every bump whose
# M9 and M8 pairs lie inside the core and whose pad lies inside the die.
proc bump_array {} {
    global bump_x0 bump_y0 bump_pitch bump_pad strap_m8 strap_m9
    set core    [[ord::get_db_block] getCoreArea]
    set die     [[ord::get_db_block] getDieArea]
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

# Offset of the first strap of a pair whose VDD strap is centred half a
# pair pitch before the bump centre.
proc mesh_offset {strap centre origin} {
    dict with strap {}
    set first [expr {$centre - ($width + $spacing) / 2.0 - $width / 2.0 - $origin}]
    return [expr {fmod(fmod($first, $pitch) + $pitch, $pitch)}]
}

# The supply nets, the core grid with the mesh under the bumps, and the
# grids that join the tiles and the SRAMs to it. Each bump sits over an M9
# pair and an M8 pair, its own net's strap half a strap pitch off the bump
# centre, so the mesh offsets follow from bump_x0 and bump_y0.
proc build_top_grid {} {
    global strap_m5 strap_m6 strap_m7 strap_m8 strap_m9 cut_pitch_m6_m7 cut_pitch_m8_m9
    global sram_strap_m5 sram_strap_m6 sram_strap_m7 tile_master sram_master tiles block
    global bump_x0 bump_y0

    # Supply nets
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS

    # Mesh offsets
    set core [[ord::get_db_block] getCoreArea]
    dict set strap_m9 offset [mesh_offset $strap_m9 $bump_x0 [um [$core xMin]]]
    dict set strap_m8 offset [mesh_offset $strap_m8 $bump_y0 [um [$core yMin]]]

    # Core grid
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

    # Tiles
    # A tile's supply pins are its M6 straps, joined where the M7 straps cross.
    define_pdn_grid -macro -cells $tile_master -name tile_grid -voltage_domains CORE
    add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

    # SRAMs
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
    foreach inst $tiles {
        set box [$inst getBBox]
        foreach layer {M5 M6} {
            lappend tile_blocks [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    pdngen

    foreach obstruction $tile_blocks {
        odb::dbObstruction_destroy $obstruction
    }
}

# Feed points of a bump for sign-off: three points across the middle of the
# pad on each of its own net's M9 straps whose centre lies under the pad.
proc print_feed_points {net x y} {
    global strap_m9 bump_pad
    set pair_pitch [dict get $strap_m9 pitch]
    set feed_shift [expr {([dict get $strap_m9 width] + [dict get $strap_m9 spacing]) / 2.0}]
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

# ==============================================================================
# Tracks free of straps
# ==============================================================================
# Track centres, in um, of a layer across its routing direction.
proc pin_tracks {layer} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    return [lmap track $tracks {um $track}]
}

# Spans across the routing direction taken by supply wires of a layer
# within reach of the die edge, widened by a track so that a pin beside a
# strap keeps its spacing.
proc strap_spans {layer side} {
    set reach [ord::microns_to_dbu 5.0]
    set die   [[ord::get_db_block] getDieArea]
    set pitch [um [[[ord::get_db_tech] findLayer $layer] getPitch]]
    set spans {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                switch $side {
                    west  {set near [expr {[$box xMin] - [$die xMin] < $reach}]}
                    east  {set near [expr {[$die xMax] - [$box xMax] < $reach}]}
                    south {set near [expr {[$box yMin] - [$die yMin] < $reach}]}
                    north {set near [expr {[$die yMax] - [$box yMax] < $reach}]}
                }
                if {!$near} {
                    continue
                }
                if {$side in {west east}} {
                    lappend spans [list [expr {[um [$box yMin]] - $pitch}] [expr {[um [$box yMax]] + $pitch}]]
                } else {
                    lappend spans [list [expr {[um [$box xMin]] - $pitch}] [expr {[um [$box xMax]] + $pitch}]]
                }
            }
        }
    }
    return $spans
}

# ==============================================================================
# Pins along one stretch of an edge
# ==============================================================================
# Slots are the tracks of both layers between low and high that are clear
# of the straps, every second track of a layer so that neighbouring pins
# keep a free track between them. The pins take slots evenly spread over
# all slots, in order along the edge.
proc place_edge_pins {side pins layers low high} {
    global pin_length
    set die [[ord::get_db_block] getDieArea]
    set slots {}
    foreach layer $layers {
        set spans [strap_spans $layer $side]
        set last  ""
        set pitch [um [[[ord::get_db_tech] findLayer $layer] getPitch]]
        foreach track [pin_tracks $layer] {
            if {$track < $low || $track > $high} {
                continue
            }
            if {$last ne "" && $track - $last < 1.5 * $pitch} {
                continue
            }
            set free 1
            foreach span $spans {
                if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                lappend slots [list $track $layer]
                set last $track
            }
        }
    }
    set slots [lsort -real -index 0 $slots]
    set count [llength $pins]
    set room  [llength $slots]
    if {$room < $count} {
        error "pins: $count pins for $room free tracks on the $side edge from $low to $high um"
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $slots [expr {int(($i + 0.5) * $room / $count)}]] track layer
        set pin_width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
        switch $side {
            west  {set location [list [expr {[um [$die xMin]] + $pin_length / 2}] $track]}
            east  {set location [list [expr {[um [$die xMax]] - $pin_length / 2}] $track]}
            south {set location [list $track [expr {[um [$die yMin]] + $pin_length / 2}]]}
            north {set location [list $track [expr {[um [$die yMax]] - $pin_length / 2}]]}
        }
        if {$side in {west east}} {
            set size [list $pin_length $pin_width]
        } else {
            set size [list $pin_width $pin_length]
        }
        place_pin -pin_name [lindex $pins $i] -layer $layer -location $location -pin_size $size
    }
    puts [format "pins: %d pins in %d free tracks on the %s edge from %.3f to %.3f um" $count $room $side $low $high]
}

# Port bits of a bus from bit first to bit last, as named in the netlist.
proc bus_bits {port first last} {
    set bits {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend bits "$port\[$i\]"
    }
    return $bits
}

# The pins of fabric channel k in the order of the tile's pins: request,
# then response.
proc fabric_channel {k} {
    return [list \
        "fab_req_valid\[$k\]" "fab_req_ready\[$k\]" \
        {*}[bus_bits fab_req_data [expr {128 * $k}] [expr {128 * $k + 127}]] \
        "fab_rsp_valid\[$k\]" "fab_rsp_ready\[$k\]" \
        {*}[bus_bits fab_rsp_data [expr {72 * $k}] [expr {72 * $k + 71}]]]
}

# Port bits whose names match any of the patterns, sorted by port and bit.
proc ports_matching {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name -> base index
                lappend found [list $base [expr {$index eq "" ? 0 : $index}] $name]
                break
            }
        }
    }
    set found [lsort -integer -index 1 $found]
    return [lmap entry [lsort -index 0 $found] {lindex $entry 2}]
}

# ==============================================================================
# Centre channels
# ==============================================================================
# The channel at the middle of the die: AXI from the north through the top
# row, every other port from the south through the bottom row, the clock in
# the middle of its channel. Returns the number of pins placed.
proc place_centre_pins {} {
    global tiles axi_ports edge_layers
    set channel_low  [um [[[lindex $tiles 1] getBBox] xMax]]
    set channel_high [um [[[lindex $tiles 2] getBBox] xMin]]
    set axi_pins   [ports_matching $axi_ports]
    set fabric     [ports_matching {fab_*}]
    set south_pins {}
    foreach name [ports_matching *] {
        if {$name ni $axi_pins && $name ni $fabric && $name ne "clk"} {
            lappend south_pins $name
        }
    }
    set middle [expr {[llength $south_pins] / 2}]
    set south_pins [linsert $south_pins $middle clk]

    place_edge_pins north $axi_pins   $edge_layers [expr {$channel_low + 0.2}] [expr {$channel_high - 0.2}]
    place_edge_pins south $south_pins $edge_layers [expr {$channel_low + 0.2}] [expr {$channel_high - 0.2}]
    return [expr {[llength $axi_pins] + [llength $south_pins]}]
}
