# ------------------------------------------------------------------------------
# setup.tcl  Settings of the tile flow, by stage
# ------------------------------------------------------------------------------

set block_top  jlte_tile
set block_sdc  constraints/jlte_tile_func.sdc

# ==============================================================================
# Floorplan
# ==============================================================================
# Width over height of the die, and the share of the core that the placed
# cells take. The core is sized from the netlist after the scan swap, with an
# allowance for the port buffers, taps and repair buffers that placement adds.
set outline_aspect       2.2
set target_utilization   0.58
set placement_allowance  1.03
set core_margin          1.08
set site_name            asap7sc7p5t

# Band along the north edge that holds the port registers. The CAM storage
# is kept below it, so that strap reinforcement over the CAM never takes the
# tracks of the edge.
set edge_band            3.24
set cam_registers        {u_cam.*}

# ==============================================================================
# Pins
# ==============================================================================
# Pins alternate between the two vertical layers, so each layer carries every
# second pin.
set pin_layers           {M3 M5}
set pin_length           0.4

# ==============================================================================
# Power grid
# ==============================================================================
# M1 and M2 rails on every row, M5 straps across them, M6 straps on top that
# are the block's supply pins. Widths, spacings and pitches in um.
set tap_distance         20
set strap_m5             {width 0.120 spacing 0.120 pitch 4.32 offset 1.08}
set strap_m6             {width 0.288 spacing 0.192 pitch 4.32 offset 1.08}

# ==============================================================================
# Routing layers
# ==============================================================================
set signal_layers        M2-M6
set clock_layers         M4-M6

# ==============================================================================
# Placement and scan
# ==============================================================================
set place_density        0.66
set scan_chains          8
set scan_band            2.16
