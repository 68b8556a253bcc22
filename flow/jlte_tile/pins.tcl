# ------------------------------------------------------------------------------
# pins.tcl  Tile pins on the north edge in attach-stage order
# ------------------------------------------------------------------------------
source flow/jlte_tile/pin_order.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ==============================================================================
# Tracks and straps
# ==============================================================================
# x of the track of a vertical layer nearest to x, all in um.
proc pin_track {layer x} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    foreach track [$grid getGridX] {
        set track [expr {double($track) / $dbu}]
        if {$best eq "" || abs($track - $x) < abs($best - $x)} {
            set best $track
        }
    }
    return $best
}

# A pin on M5 must not stand where an M5 strap leaves the core towards it;
# such a pin takes the M3 track nearest to its place instead.
proc pin_clear_of_straps {x core_left} {
    dict with ::strap_m5 {}
    set reach [expr {$width / 2.0 + 0.048}]
    set phase [expr {fmod($x - $core_left - $offset, $pitch)}]
    if {$phase < 0} {
        set phase [expr {$phase + $pitch}]
    }
    foreach centre [list [expr {$width / 2.0}] [expr {1.5 * $width + $spacing}]] {
        if {abs($phase - $centre) < $reach} {
            return 0
        }
    }
    return 1
}

# ==============================================================================
# Placement along the edge
# ==============================================================================
# Pins are spread evenly over the core's width, so each unit sits behind
# its own stretch of the edge.
set bits      [tile_pin_bits]
set count     [llength $bits]
set left      [expr {double([$core xMin]) / $dbu}]
set right     [expr {double([$core xMax]) / $dbu}]
set top       [expr {double([$die yMax]) / $dbu}]
set pin_pitch [expr {($right - $left) / $count}]

for {set i 0} {$i < $count} {incr i} {
    set layer  [lindex $pin_layers [expr {$i % 2}]]
    set centre [expr {$left + ($i + 0.5) * $pin_pitch}]
    set x [pin_track $layer $centre]
    if {$layer eq "M5" && ![pin_clear_of_straps $x $left]} {
        set layer M3
        set x [pin_track $layer $centre]
    }
    set pin_width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    place_pin -pin_name [lindex $bits $i] -layer $layer \
        -location [list $x [expr {$top - $pin_length / 2}]] \
        -pin_size [list $pin_width $pin_length]
}
puts [format "pins: %d pins on the north edge at a pitch of %.3f um" $count $pin_pitch]
