# ------------------------------------------------------------------------------
# grade.mk  Release 3.0: both levels at the 1.2 GHz grade
# ------------------------------------------------------------------------------
GRADE_TILE      := build/jlte_tile_1200
GRADE_TOP       := build/jlte_top_1200

# ==============================================================================
# Tile
# ==============================================================================
# Release 1.1's tile RTL, from the patched copy of the sources, through the
# tile's own stages with BLOCK=jlte_tile_1200
$(GRADE_TILE)/stamps/synth: $(ECO_SRC)/applied

.PHONY: tile-1200 top-1200 top-1200-synth
tile-1200:
	$(MAKE) BLOCK=jlte_tile_1200 gds views

# ==============================================================================
# Top
# ==============================================================================
# Release 1.1's top RTL synthesized by the ECO's rule and laid out by the
# compact top's rules, each in the grade's folder and with its values
GRADE_TOP_MAKE   = $(MAKE) JLTE_GRADE=1200 ECO_TOP=$(GRADE_TOP)/synth \
                   COMPACT_TOP=$(GRADE_TOP) COMPACT_TILE=$(GRADE_TILE) \
                   COMPACT_NETLIST=$(GRADE_TOP)/synth/1_synth.v

top-1200-synth:
	$(GRADE_TOP_MAKE) eco-synth-top

top-1200: top-1200-synth
	$(GRADE_TOP_MAKE) compact compact-picture
