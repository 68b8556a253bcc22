# ------------------------------------------------------------------------------
# pdn.tcl  Tile power grid with supply pins on M6
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name tile_grid -voltage_domains CORE -pins M6

# ==============================================================================
# Rails and straps
# ==============================================================================
add_pdn_stripe -grid tile_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile_grid -layer M2 -width 0.018 -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6] {
    add_pdn_stripe -grid tile_grid -layer $layer \
        -width   [dict get $strap width] \
        -spacing [dict get $strap spacing] \
        -pitch   [dict get $strap pitch] \
        -offset  [dict get $strap offset]
}

# ==============================================================================
# Vias
# ==============================================================================
add_pdn_connect -grid tile_grid -layers {M1 M2}
add_pdn_connect -grid tile_grid -layers {M2 M5}
add_pdn_connect -grid tile_grid -layers {M5 M6}

pdngen
