# ------------------------------------------------------------------------------
# setup.tcl  Floorplan settings of the compact top
# ------------------------------------------------------------------------------
# The compact top takes every setting of the release top and changes only
# its outline, pins, SRAM placement and bump array. Its later stages run the
# release top's stage scripts on its own database.
source flow/jlte_top/setup.tcl

# ==============================================================================
# Spine
# ==============================================================================
# The spine holds two attach bands, the SRAM pairs at its ends and the
# logic between them. The bump array needs more: its outer rows stand 75 um
# either side of the spine's centre line, and their 16 um pads must lie
# inside the die, which takes a die of at least 166 um and so 169 rows of
# spine. The height in rows may be given for a trial floorplan.
set spine_rows           169
if {[info exists ::env(COMPACT_SPINE_ROWS)]} {
    set spine_rows $::env(COMPACT_SPINE_ROWS)
}

# The attach band in front of tile k holds the attach stage and the fabric
# port stage of channel k, whose port registers then stand right behind the
# tile that their M7 wires cross.
set attach_band_rows     20
set fabport_free         {}

# ==============================================================================
# SRAMs
# ==============================================================================
# The SRAMs stand upright in pairs at the ends of the spine. Turned on their
# side in the middle of the spine, their M4 pins face along the spine, which
# M4 runs along, so they could only be reached by M4 wire against its
# direction: the read data, clock and enables were, but the write data and
# address pins, a third of a track off that grid, had no access at all.
# Upright in the middle they leave under 2 um above and below, and every
# wire along the spine must cross them. At the ends no wire runs past them.
# The attach bands keep this far from the pairs.
set sram_band_clearance  2.0

# ==============================================================================
# Pins
# ==============================================================================
# Each tile's fabric channel leaves on M7 over that tile to the die edge
# beyond it: tiles 0 to 3 on the south edge, tiles 4 to 7 on the north edge.
# The pins keep clear of the tile's corners by this much.
set fabric_layer         M7
set fabric_inset         2.0

