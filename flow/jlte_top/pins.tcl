# ------------------------------------------------------------------------------
# pins.tcl  Top pins at the spine ends and in the centre channels
# ------------------------------------------------------------------------------

# ==============================================================================
# Spine ends
# ==============================================================================
set end_low  [expr {$spine_bottom + $end_clearance}]
set end_high [expr {$spine_top - $end_clearance}]
foreach {side channels} [list west $fabric_west east $fabric_east] {
    set pins {}
    foreach k $channels {
        lappend pins {*}[fabric_channel $k]
    }
    place_edge_pins $side $pins $end_layers $end_low $end_high
}

# ==============================================================================
# Centre channels
# ==============================================================================
set centre_count [place_centre_pins]

set placed [expr {[llength $pins] * 2 + $centre_count}]
if {$placed != [llength [ports_matching *]]} {
    error "pins: placed $placed of [llength [ports_matching *]] signal pins"
}
