# ------------------------------------------------------------------------------
# pins.tcl  Compact top pins over the tiles and in the centre channels
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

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
# Fabric channels over their tiles
# ==============================================================================
# Channel k leaves on M7 at the die edge beyond tile k, within the tile's x
# extent less the inset, in the order of the tile's pins from west to east.
set fabric_count 0
foreach inst $tiles {
    regexp {([0-9]+)$} [$inst getName] -> k
    set box  [$inst getBBox]
    set side [expr {$k < 4 ? "south" : "north"}]
    set pins [fabric_channel $k]
    place_edge_pins $side $pins [list $fabric_layer] \
        [expr {[um [$box xMin]] + $fabric_inset}] [expr {[um [$box xMax]] - $fabric_inset}]
    incr fabric_count [llength $pins]
}

# ==============================================================================
# Centre channels
# ==============================================================================
# As in the release top: AXI from the north through the top row, every
# other port from the south through the bottom row, the clock in the middle
# of its channel.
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

set placed [expr {$fabric_count + [llength $axi_pins] + [llength $south_pins]}]
if {$fabric_count != [llength $fabric] || $placed != [llength [ports_matching *]]} {
    error "pins: placed $placed of [llength [ports_matching *]] signal pins, $fabric_count of [llength $fabric] fabric pins"
}
