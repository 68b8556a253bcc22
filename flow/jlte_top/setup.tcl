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
# offsets in um. M7 to M9 have 0.4 ohm a square at sign-off, so the mesh
# carries the SRAM cluster's 32 mW sideways from its one bump of each net:
# with 1.6 um straps every 25 um on M8 and M9 it dropped 24.8 mV there.
# Both now run at the layers' largest width of 2 um, a pair every 6.25 um,
# which keeps every bump over a pair.
set strap_m5             {width 0.120 spacing 0.120 pitch 4.32  offset 1.08}
set strap_m6             {width 0.288 spacing 0.192 pitch 4.32  offset 1.08}
set strap_m7             {width 0.544 spacing 0.480 pitch 10.80 offset 2.16}
set strap_m8             {width 2.000 spacing 1.000 pitch 6.25  offset 3.00}
set strap_m9             {width 2.000 spacing 1.000 pitch 6.25  offset 3.00}

# The IR analysis draws an SRAM's current from the middle of each M4 bar,
# 2.4 um from the nearest M5 strap of the core grid, and the current rose
# to M6 through 2-cut vias on only 40 crossings per net and to M7 on one or
# two straps. Over the SRAMs the grid has straps of its own at half the
# core pitch, with an M5 pair at the macro's centre, and M7 straps at a
# quarter of it: at half the core pitch, each SRAM drew its current up to
# the mesh through three M7 straps a net, and at the virus load u_sram1
# dropped 6.05 mV of VDD, over the hot-spot floor of 5.985 mV. Offsets
# count from the macro's lower left corner.
set sram_strap_m5        {width 0.120 spacing 0.120 pitch 2.16  offset 1.70}
set sram_strap_m6        {width 0.288 spacing 0.192 pitch 2.16  offset 0.60}
set sram_strap_m7        {width 0.544 spacing 0.480 pitch 2.70  offset 0.60}

# Via cuts on M6 to M7 and M8 to M9 are spread to the deck's cut spacing.
set cut_pitch_m6_m7      0.078
set cut_pitch_m8_m9      0.114

# Bumps, 50 um apart and alternating VDD and VSS, with pads 16 um wide. The
# array is aligned so that a VDD and a VSS bump stand either side of the
# SRAM cluster's centre in x and 25 um above and below it in y.
set bump_pitch           50.0
set bump_pad             16.0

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

# The chains run through the tiles in a snake, 0 to 3 along the bottom row
# and 7 to 4 back along the top, so the top's flops follow tile 4 at the
# west end.
set scan_last_tile       u_tile4

# ==============================================================================
# Modes
# ==============================================================================
# The stages from the clock tree on time MBIST mode beside functional and
# shift mode, at both corners, since only MBIST reaches the SRAM pins from
# the MBIST controller.
set block_mbist_sdc      constraints/jlte_top_mbist.sdc

proc read_top_modes {} {
    read_mode_constraints
    read_sdc -mode mbist $::block_mbist_sdc
    set_mode func
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. Read at the start of a
# routed stage, before any parasitics, they pick another register than
# sign-off does on extracted wires, and the fabric inputs' hold at FF reads
# about 2.3 ps worse at 1.06 GHz. A release may read them again once the
# wires are extracted.
proc read_budgets_on_wires {} {
    if {$::release(budgets_on_wires)} {
        extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        read_top_modes
        set_propagated_clock [all_clocks]
    }
}

proc load_top_scenes {odb} {
    load_stage_scenes $odb
    read_sdc -mode mbist $::block_mbist_sdc
    define_scene mbist_slow -mode mbist -liberty $::env(KIT_LIBS)
    define_scene mbist_fast -mode mbist -liberty $::env(KIT_LIBS_FAST)
    set_mode func
}

# ==============================================================================
# Clock tree and timing repair
# ==============================================================================
# The tree is built of large LVT buffers, its wires estimated on M6, which
# carries the long runs along the spine. The builder balances the tiles'
# clock pins against the insertion delay of their timing views. The SRAMs'
# clock pins are taken off the clock before the tree and joined to the leaf
# net of the nearest register group after it, so that they are clocked with
# the histogram's flops rather than on the tiles' early macro tree. Skew and
# sink slew are in ps at the slow corner. The hold margin after the tree
# covers the reading of flat timing across the tile boundary; on global
# routes a smaller one mends only what the wires took. Hold repair pads only
# the ends that miss its margin: left to keep slack in hand as well, it put
# 3,500 buffers on global routes where 45 ends missed.
set clock_gates          {*u_gate.u_cell *_gate.u_cell}
set clock_wire_layer     M6
set clock_buffers        {BUFx12f_ASAP7_75t_L}
set clock_root_buffer    BUFx16f_ASAP7_75t_L
set clock_max_skew       30
set clock_sink_slew      70
set sram_clock_pin       clk
set divider_flop         {u_clkdiv.divide$_DFF_P_}
set divider_buffer_cell  BUFx4f_ASAP7_75t_L
set hold_margin          10
set hold_margin_routed   4

# ==============================================================================
# Global route
# ==============================================================================
# Share of each layer's tracks kept from the global router, M2 half for pin
# access beside the rails as in the tile. The first route at 0.25 on M4 and
# 0.15 on M6 left its last overflow on those layers in the bands of attach
# registers along the tiles' pin edges, where the horizontal layers carry
# the spine's wires while M3, M5 and M7 stayed under 10% used.
set grt_adjustments      {M2 0.50 M3 0.30 M4 0.20 M5 0.15 M6 0.10 M7 0.15}

# ==============================================================================
# Detailed route
# ==============================================================================
set route_time_limit     3600

# ==============================================================================
# Fill
# ==============================================================================
set fill_cells           {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ==============================================================================
# ECO
# ==============================================================================
# The functional ECO times MBIST mode too, buffers the ports held by case
# analysis and keeps the routed hold margin.
set eco_load_scenes      load_top_scenes
set eco_repair_design    repair_design_with_case_ports
set eco_hold_margin      $hold_margin_routed

# ==============================================================================
# Release values
# ==============================================================================
# A release may build the clock tree from other cells. An empty value keeps
# the setting above.
source constraints/release.tcl
foreach name {clock_buffers clock_root_buffer} {
    if {$::release($name) ne ""} {
        set $name $::release($name)
    }
}
