# ------------------------------------------------------------------------------
# pins.tcl  Compact top pins over the tiles and in the centre channels
# ------------------------------------------------------------------------------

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
# As in the release top
set centre_count [place_centre_pins]

set fabric [ports_matching {fab_*}]
set placed [expr {$fabric_count + $centre_count}]
if {$fabric_count != [llength $fabric] || $placed != [llength [ports_matching *]]} {
    error "pins: placed $placed of [llength [ports_matching *]] signal pins, $fabric_count of [llength $fabric] fabric pins"
}
