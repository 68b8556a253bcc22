# ------------------------------------------------------------------------------
# setup.tcl  Settings of the top flow, by stage
# ------------------------------------------------------------------------------

set block_top        jlte_top
set block_sdc        constraints/jlte_top_func.sdc
set block_shift_sdc  constraints/jlte_top_shift.sdc

# ==============================================================================
# Views
# ==============================================================================
# The tile's abstract comes from the tile build; make names its folder.
set tile_master      jlte_tile
set sram_master      fakeram_256x64
set tile_lef         [file join $::env(TILE_VIEWS) jlte_tile.lef]
set sram_lef         [file join $::env(PLATFORM_DIR) lef fakeram_256x64.lef]

# ==============================================================================
# Floorplan
# ==============================================================================
# Two rows of four tiles face the spine. The tile pitch across a row is kept
# on a multiple of 0.144 um, the common pitch of the M3 and M5 tracks, so
# that every tile's pins fall on the top's tracks; a 9.9 um channel gives
# that pitch with the 129.492 um tile. The spine is 230 rows tall, which
# clears the 60 um that the 816 fabric pins at each end need.
set site_name            asap7sc7p5t
set core_margin          1.2
set channel_width        9.900
set track_step           0.144
set spine_rows           230

# SRAMs stand upright in the spine, centred on it, two each side of the
# histogram accumulator. The accumulator gap lies between the inner pair,
# the escape gap between the two SRAMs of a pair lets the outer one's pins
# reach M5. Their y is kept on the M4 track pitch, on which their pins lie.
set accumulator_gap      30.0
set escape_gap           6.0
set sram_halo            2.0
set sram_y_step          0.048

# Rows beside a macro narrower than this get no tap, so they are removed;
# this empties the channels between tiles.
set row_min_width        14.0
set tap_distance         20

# The attach stage of tile k is fenced into a band of the spine in front of
# tile k, as deep as this many rows. Its drain and status registers toward
# the spine stay free: the histogram and run control read all eight tiles'
# copies in one cycle at the centre, while the tile's outputs reach them
# within the tile's output budget of 330 ps from up to about 200 um away.
set attach_band_rows     20
set attach_free          {*.spine_drn_* *.spine_busy* *.spine_forbidden*}

# ==============================================================================
# Pins
# ==============================================================================
# Fabric channels enter at the spine ends on the horizontal layers, the
# remaining ports through the centre channels on the vertical layers. The
# channels are listed from the bottom of each end upwards, so that each row
# of tiles takes the half of the end next to it.
set fabric_west          {0 1 5 4}
set fabric_east          {3 2 6 7}
set end_layers           {M4 M6}
set edge_layers          {M5 M7}
set pin_length           0.4
set end_clearance        1.0
set axi_ports            {axi_aw* axi_w* axi_b* axi_ar* axi_r*}

# ==============================================================================
# Power grid
# ==============================================================================
# M1 and M2 rails and M5 and M6 straps in the spine, as in the tile; M7
# straps over tiles and spine, which join the tiles' M6 supply pins where
# they cross; an M8 and M9 mesh under the bump array. M5 to M7 cross the
# SRAMs, whose supply pins are M4 bars. Widths, spacings, pitches and
# offsets in um.
set strap_m5             {width 0.120 spacing 0.120 pitch 4.32  offset 1.08}
set strap_m6             {width 0.288 spacing 0.192 pitch 4.32  offset 1.08}
set strap_m7             {width 0.544 spacing 0.480 pitch 10.80 offset 2.16}
set strap_m8             {width 1.600 spacing 1.600 pitch 25.00 offset 3.00}
set strap_m9             {width 1.600 spacing 1.600 pitch 25.00 offset 3.00}

# Via cuts on M6 to M7 and M8 to M9 are spread to the deck's cut spacing.
set cut_pitch_m6_m7      0.078
set cut_pitch_m8_m9      0.114

# Bumps, 50 um apart and alternating VDD and VSS. The array is aligned so
# that a VDD and a VSS bump stand over the SRAM cluster, either side of its
# centre.
set bump_pitch           50.0

# The kit cells on which the modes set clocks and case analysis keep their
# names and pins through repair.
set mode_cells           {u_clkdiv.u_aclk_mux u_sram*.u_mbist_select}

# ==============================================================================
# Routing layers
# ==============================================================================
set signal_layers        M2-M7
set clock_layers         M4-M7

# ==============================================================================
# Placement and scan
# ==============================================================================
# Synchronizers, the TCK register and the clock divider stay plain flops: a
# chain must not pass a synchronizer's first stage, the TAP register is
# outside scan, and the divider drives aclk.
set place_density        0.60
set scan_chains          8
set scan_column          2.16
set scan_skip            {*_sync.* u_tap_dr.* u_clkdiv.*}
