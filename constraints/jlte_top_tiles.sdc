# ------------------------------------------------------------------------------
# jlte_top_tiles.sdc  Tile output pins held constant inside the tile
# ------------------------------------------------------------------------------

# ==============================================================================
# Request bits tied to 0
# ==============================================================================
# The fabric request format fixes bits 15:10 and the 32 bits above the store
# value (freq_data 103:72) at 0, and the tile ties them, so its timing views
# have no arcs to these pins. Case analysis carries the 0 into the attach
# stages' skid registers, which would otherwise be unconstrained endpoints.
set tied_pins {}
for {set bit 10} {$bit <= 103} {incr bit} {
    if {$bit <= 15 || $bit >= 72} {
        lappend tied_pins "u_tile*/freq_data\[$bit\]"
    }
}
set_case_analysis 0 [get_pins $tied_pins]
