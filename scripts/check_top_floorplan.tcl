# ------------------------------------------------------------------------------
# check_top_floorplan.tcl  Floorplan targets of the placed top
# ------------------------------------------------------------------------------
# Run by the router on a stage database of the top (CHECK_DB) with the top's
# flow settings. Every miss is listed, and any miss fails the run. With
# CHECK_COMPACT set to 1 the database is release 2.0's compact top, held to
# its own settings where its spine, fabric pins and cells over the tiles
# differ.
source flow/common/kit.tcl
source flow/common/scan.tcl

set compact [expr {[info exists ::env(CHECK_COMPACT)] && $::env(CHECK_COMPACT)}]
if {$compact} {
    source flow/jlte_top_compact/setup.tcl
} else {
    source flow/jlte_top/setup.tcl
}

read_kit_libs
read_db $::env(CHECK_DB)
set_kit_rules

# ==============================================================================
# Targets
# ==============================================================================
# Widest channel between tiles and least spine height in um, highest
# routing layer, layers that carry supply wires only.
set channel_limit  10.0
set spine_least    60.0
set top_layer      M7
set supply_layers  {M8 M9}

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set die    [$block getDieArea]
set misses {}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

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

# Side of the instance's outline on which its signal pins lie.
proc pin_side {inst} {
    set box [$inst getBBox]
    set sums {west 0 east 0 south 0 north 0}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set gaps [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
                       south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
        set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
        dict incr sums $side
    }
    return [lindex [lsort -integer -decreasing -stride 2 -index 1 $sums] 0]
}

# ==============================================================================
# Tiles
# ==============================================================================
# Tiles 0 to 3 in the bottom row at R0 and 4 to 7 in the top row at MX,
# west to east, pins facing the spine; channels within the limit.
set tiles [instances_of $tile_master]
if {[llength $tiles] != 8} {
    lappend misses "[llength $tiles] tiles, not 8"
}
set bottom_top {}
set top_bottom {}
foreach inst $tiles {
    regexp {([0-9]+)$} [$inst getName] -> k
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    set side   [pin_side $inst]
    if {$k < 4} {
        set want_orient R0
        set want_side   north
        lappend bottom_top [$box yMax]
    } else {
        set want_orient MX
        set want_side   south
        lappend top_bottom [$box yMin]
    }
    if {$orient ne $want_orient} {
        lappend misses "[$inst getName] is at $orient, not $want_orient"
    }
    if {$side ne $want_side} {
        lappend misses "[$inst getName] has its pins on the $side edge, not toward the spine"
    }
    if {![$inst isFixed]} {
        lappend misses "[$inst getName] is not fixed"
    }
}
foreach row {{0 1 2 3} {4 5 6 7}} {
    for {set i 0} {$i < 3} {incr i} {
        set west [lindex $tiles [lindex $row $i]]
        set east [lindex $tiles [lindex $row [expr {$i + 1}]]]
        set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        puts [format "tiles: channel %s to %s %.3f um" [$west getName] [$east getName] $channel]
        if {$channel < 0 || $channel > $channel_limit} {
            lappend misses [format "channel between %s and %s is %.3f um" [$west getName] [$east getName] $channel]
        }
        if {$compact && abs($channel - $channel_width) > 0.0005} {
            lappend misses [format "channel between %s and %s is %.3f um, not %.3f" \
                                [$west getName] [$east getName] $channel $channel_width]
        }
    }
}
for {set k 0} {$k < 4} {incr k} {
    if {[[[lindex $tiles $k] getBBox] xMin] != [[[lindex $tiles [expr {$k + 4}]] getBBox] xMin]} {
        lappend misses "tiles $k and [expr {$k + 4}] do not stand one above the other"
    }
}

# ==============================================================================
# Spine
# ==============================================================================
set spine_low  [tcl::mathfunc::max {*}$bottom_top]
set spine_high [tcl::mathfunc::min {*}$top_bottom]
set spine_height [um [expr {$spine_high - $spine_low}]]
puts [format "spine: %.3f um tall, from %.3f to %.3f um" $spine_height [um $spine_low] [um $spine_high]]
if {[llength [lsort -unique $bottom_top]] != 1 || [llength [lsort -unique $top_bottom]] != 1} {
    lappend misses "the tile rows are not straight"
}
# The compact top's fabric pins leave over the tiles, so its spine needs no
# room for them and is held to its own row count instead.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
if {$compact} {
    if {$spine_high - $spine_low != $spine_rows * $row_height} {
        lappend misses [format "spine is %.3f um tall, not %d rows" $spine_height $spine_rows]
    }
} elseif {$spine_height < $spine_least} {
    lappend misses [format "spine is %.3f um tall, under %.1f um" $spine_height $spine_least]
}

# ==============================================================================
# SRAMs
# ==============================================================================
# Upright in the spine, MY west of the die's centre and R0 east of it, pins
# facing the centre, no row within the halo of a side edge, on the
# manufacturing grid.
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set grid   [expr {int(round([$tech getManufacturingGrid]))}]
set srams  [instances_of $sram_master]
if {[llength $srams] != 4} {
    lappend misses "[llength $srams] SRAMs, not 4"
}
set halo [ord::microns_to_dbu $sram_halo]
foreach inst $srams {
    set name [$inst getName]
    set box  [$inst getBBox]
    set west [expr {([$box xMin] + [$box xMax]) / 2 < $centre}]
    set want_orient [expr {$west ? "MY" : "R0"}]
    set want_side   [expr {$west ? "east" : "west"}]
    set side [pin_side $inst]
    puts [format "sram: %s at %s, pins %s, x %.3f to %.3f um" $name [$inst getOrient] $side [um [$box xMin]] [um [$box xMax]]]
    if {[$inst getOrient] ne $want_orient} {
        lappend misses "$name is at [$inst getOrient], not $want_orient"
    }
    if {$side ne $want_side} {
        lappend misses "$name has its pins on the $side edge, away from the accumulator"
    }
    if {[$box dy] <= [$box dx]} {
        lappend misses "$name does not stand upright"
    }
    if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
        lappend misses "$name leaves the spine"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend misses "$name is off the manufacturing grid"
    }
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r yMax] <= [$box yMin] || [$r yMin] >= [$box yMax]} {
            continue
        }
        if {[$r xMax] > [$box xMin] - $halo && [$r xMin] < [$box xMax] + $halo} {
            lappend misses "row [$row getName] comes within the halo of $name"
            break
        }
    }
}

# ==============================================================================
# Supply straps over the macros
# ==============================================================================
# M5, M6 and M7 straps of both nets cross every SRAM; M6 to M7 vias of both
# nets join every tile.
proc wires_over {net layer box} {
    set count 0
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set name [[$wire getBlockVia] getName]
                if {$layer ne "via" || ![string match -nocase via6_7* $name]} {
                    continue
                }
            } elseif {[[$wire getTechLayer] getName] ne $layer} {
                continue
            }
            if {[$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin] &&
                [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]} {
                incr count
            }
        }
    }
    return $count
}
foreach net {VDD VSS} {
    foreach inst $srams {
        foreach layer {M5 M6 M7} {
            if {[wires_over $net $layer [$inst getBBox]] == 0} {
                lappend misses "no $net strap on $layer crosses [$inst getName]"
            }
        }
    }
    foreach inst $tiles {
        if {[wires_over $net via [$inst getBBox]] == 0} {
            lappend misses "no $net via joins M7 to the M6 pins of [$inst getName]"
        }
    }
}

# ==============================================================================
# Routing layers
# ==============================================================================
set limit [[$tech findLayer $top_layer] getRoutingLevel]
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
    set highest [lindex [split $range -] end]
    puts "routing: $kind layers $range"
    if {[[$tech findLayer $highest] getRoutingLevel] > $limit} {
        lappend misses "$kind routing reaches $highest, above $top_layer"
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] in $supply_layers} {
                lappend misses "signal net [$net getName] has a wire on [[$wire getTechLayer] getName]"
            }
        }
    }
}

# ==============================================================================
# Pins by side
# ==============================================================================
# Fabric channels of tiles 0, 1, 4 and 5 at the west end of the spine and
# of 2, 3, 6 and 7 at the east end on horizontal layers; AXI on the north
# and every other port on the south edge, inside the centre channel on
# vertical layers. Neighbours on one layer keep a free track between them.
# In the compact top, channel k leaves on the fabric layer at the edge
# beyond tile k, within the tile's x extent.
set channel_low  [[[lindex $tiles 1] getBBox] xMax]
set channel_high [[[lindex $tiles 2] getBBox] xMin]
set edge_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend misses "pin $name has no shape"
        continue
    }
    set box   [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } else {
        lappend misses "pin $name is not on the die edge"
        continue
    }
    set channel ""
    if {[regexp {^fab_(req|rsp)_(valid|ready)\[([0-9]+)\]$} $name -> kind what index]} {
        set channel $index
    } elseif {[regexp {^fab_req_data\[([0-9]+)\]$} $name -> bit]} {
        set channel [expr {$bit / 128}]
    } elseif {[regexp {^fab_rsp_data\[([0-9]+)\]$} $name -> bit]} {
        set channel [expr {$bit / 72}]
    }
    if {$channel ne "" && $compact} {
        set want [expr {$channel < 4 ? "south" : "north"}]
    } elseif {$channel ne ""} {
        set want [expr {$channel in {0 1 4 5} ? "west" : "east"}]
    } elseif {[scan_name_matches $name $axi_ports]} {
        set want north
    } else {
        set want south
    }
    if {$side ne $want} {
        lappend misses "pin $name is on the $side edge, not the $want edge"
        continue
    }
    if {$side in {west east}} {
        set along $y
        if {$layer ni $end_layers} {
            lappend misses "pin $name is on $layer, not on [join $end_layers { or }]"
        }
        if {$y < $spine_low || $y > $spine_high} {
            lappend misses "pin $name lies outside the spine"
        }
    } elseif {$compact && $channel ne ""} {
        set along $x
        set tile [lindex $tiles $channel]
        if {$layer ne $fabric_layer} {
            lappend misses "pin $name is on $layer, not on $fabric_layer"
        }
        if {[$box xMin] < [[$tile getBBox] xMin] || [$box xMax] > [[$tile getBBox] xMax]} {
            lappend misses "pin $name lies outside the x extent of [$tile getName]"
        }
    } else {
        set along $x
        if {$layer ni $edge_layers} {
            lappend misses "pin $name is on $layer, not on [join $edge_layers { or }]"
        }
        if {$x < $channel_low || $x > $channel_high} {
            lappend misses "pin $name lies outside the centre channel"
        }
    }
    dict lappend edge_pins "$side $layer" [list $along $name]
}
dict for {key entries} $edge_pins {
    lassign $key side layer
    set pitch [[$tech findLayer $layer] getPitch]
    set entries [lsort -integer -index 0 $entries]
    set closest ""
    for {set i 1} {$i < [llength $entries]} {incr i} {
        set gap [expr {[lindex $entries $i 0] - [lindex $entries [expr {$i - 1}] 0]}]
        if {$closest eq "" || $gap < $closest} {
            set closest $gap
        }
        if {$gap < 2 * $pitch} {
            lappend misses "pins [lindex $entries [expr {$i - 1}] 1] and [lindex $entries $i 1] on $layer are [um $gap] um apart"
        }
    }
    puts [format "pins: %4d on the %-5s edge on %s, closest %.3f um apart" [llength $entries] $side $layer [um $closest]]
}

# ==============================================================================
# Attach stages
# ==============================================================================
# The fenced registers of each attach stage lie in front of their tile:
# within its width and within the band, give or take two rows and 1 um
# that legalization may move them after the fences are lifted.
set site [[lindex [$block getRows] 0] getSite]
set band [ord::microns_to_dbu [expr {($attach_band_rows + 2) * [um [$site getHeight]]}]]
set slack_x [ord::microns_to_dbu 1.0]
foreach inst $tiles {
    regexp {([0-9]+)$} [$inst getName] -> k
    set box [$inst getBBox]
    set total 0
    set outside 0
    foreach cell [$block getInsts] {
        set name [$cell getName]
        if {![string match "u_attach$k.*" $name] || [scan_name_matches $name $attach_free]} {
            continue
        }
        incr total
        set cbox [$cell getBBox]
        if {$k < 4} {
            set near [expr {[$cbox yMin] >= [$box yMax] && [$cbox yMax] <= [$box yMax] + $band}]
        } else {
            set near [expr {[$cbox yMax] <= [$box yMin] && [$cbox yMin] >= [$box yMin] - $band}]
        }
        if {!$near || [$cbox xMin] < [$box xMin] - $slack_x || [$cbox xMax] > [$box xMax] + $slack_x} {
            incr outside
        }
    }
    puts "attach: u_attach$k has $total registers, $outside not in front of [$inst getName]"
    if {$total == 0} {
        lappend misses "no register of u_attach$k"
    } elseif {$outside > 0} {
        lappend misses "$outside registers of u_attach$k are not in front of [$inst getName]"
    }
}

# ==============================================================================
# Tiles free of cells
# ==============================================================================
# The compact top has no row over a tile, so no standard cell may lie there.
if {$compact} {
    set over 0
    foreach cell [$block getInsts] {
        if {[$cell isBlock]} {
            continue
        }
        set cbox [$cell getBBox]
        foreach inst $tiles {
            set box [$inst getBBox]
            if {[$cbox xMin] < [$box xMax] && [$cbox xMax] > [$box xMin] &&
                [$cbox yMin] < [$box yMax] && [$cbox yMax] > [$box yMin]} {
                incr over
                if {$over <= 10} {
                    lappend misses "[$cell getName] lies over [$inst getName]"
                }
                break
            }
        }
    }
    puts "tiles: $over standard cells over the tiles"
}

# ==============================================================================
# Verdict
# ==============================================================================
foreach miss $misses {
    puts "MISS $miss"
}
if {[llength $misses]} {
    error "check_top_floorplan: [llength $misses] misses"
}
puts "check_top_floorplan: jlte_top meets its floorplan targets"
