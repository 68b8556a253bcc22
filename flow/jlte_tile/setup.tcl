# ------------------------------------------------------------------------------
# setup.tcl  Settings of the tile flow, by stage
# ------------------------------------------------------------------------------

set block_top        jlte_tile
set block_sdc        constraints/jlte_tile_func.sdc
set block_shift_sdc  constraints/jlte_tile_shift.sdc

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

# ==============================================================================
# Clock tree and timing repair
# ==============================================================================
# Clock wires are estimated on M5, where the tree is routed, and the tree is
# built of large LVT buffers. Skew and sink slew are in ps at the slow
# corner; the slew aim keeps clock pins under the sign-off limit of 60 ps at
# the typical corner. The hold margin in ps covers the 4 to 6 ps by which
# flat timing at the top reads hold inside a block worse than the block
# alone, and the 1 ps that routing takes from it.
set clock_gates          {*u_gate.u_cell}
set clock_tree_cells     {clkbuf_*}
set clock_wire_layer     M5
set clock_buffers        {BUFx12f_ASAP7_75t_L}
set clock_root_buffer    BUFx16f_ASAP7_75t_L
set clock_max_skew       30
set clock_sink_slew      70
set hold_margin          10

# ==============================================================================
# Global route
# ==============================================================================
# Share of each layer's tracks kept from the global router. The first route
# at a flat 0.25 used M3 and M4 most (28% and 33%) and M5 and M6 least (20%
# and 27%), with its tightest gcells over the bin counters at the east end.
# M2 keeps half its tracks for pin access beside the rails, and the upper
# layers give more room, so that long wires leave M3 and M4 over the dense
# units.
set grt_adjustments      {M2 0.50 M3 0.30 M4 0.25 M5 0.15 M6 0.15}

# ==============================================================================
# Detailed route
# ==============================================================================
# Wall time in seconds after which a route that does not converge stops.
set route_time_limit     3600

# ==============================================================================
# Fill
# ==============================================================================
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires into neighbouring pins.
set fill_cells           {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ==============================================================================
# Views
# ==============================================================================
set block_views_sdc      constraints/jlte_tile_views.sdc

# ==============================================================================
# ECO
# ==============================================================================
# The functional ECO reads the routed database with these scenes, and its
# repair keeps the hold margin of the clock tree stage.
set eco_load_scenes      load_stage_scenes
set eco_repair_design    repair_design
set eco_hold_margin      $hold_margin
