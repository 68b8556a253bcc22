# -----------------------------------------------------------------------------
# signoff.mk  Full build of both levels and their sign-off
# -----------------------------------------------------------------------------

SIGNOFF_OUT   := build/signoff
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=

.PHONY: all signoff signoff-tile signoff-top own-checks

# =============================================================================
# Both levels to GDS and views
# =============================================================================
# The tile comes first: the top reads its views and merges its GDS.
all:
	$(MAKE) BLOCK=jlte_tile gds views
	$(MAKE) BLOCK=jlte_tile picture
	$(MAKE) BLOCK=jlte_top top-gds top-picture
	$(MAKE) top-readme-picture

# =============================================================================
# Sign-off command, one level at a time
# =============================================================================
# The top's levels check reads the tile's whole run under build/signoff.
signoff-tile:
	signoff run signoff/jlte_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/jlte_tile

signoff-top:
	signoff run signoff/jlte_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/jlte_top

# =============================================================================
# Own checks for what the command does not measure
# =============================================================================
# One target a group, so that make -k runs every group after a miss.
OWN_GROUPS    := own-4state own-scan own-tile own-top own-ir
.PHONY: $(OWN_GROUPS)
own-checks: $(OWN_GROUPS)

own-4state:
	$(MAKE) sim-4state

own-scan:
	$(MAKE) scan-sim

own-tile:
	$(MAKE) BLOCK=jlte_tile report-cells report-clock check-floorplan

own-top:
	$(MAKE) -k BLOCK=jlte_top report-cells check-top-floorplan top-clock-report flat-timing

own-ir:
	$(MAKE) -k tile-ir-hotspots top-ir-hotspots

# =============================================================================
# Everything, from a clean checkout
# =============================================================================
# Every step runs even when an earlier one fails, so that one call shows all
# misses; make still exits non-zero at the end.
signoff: all
	status=0; \
	$(MAKE) signoff-tile || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) ir-maps || status=1; \
	exit $$status

# =============================================================================
# Picture of the whole block
# =============================================================================
# The top's DEF is drawn with the tile's abstract and the SRAM's LEF, so the
# tiles show as outlines with their pins.
TOP_PICTURE   := doc/images/jlte_top.png

.PHONY: top-readme-picture
top-readme-picture: $(TOP_PICTURE)

$(TOP_PICTURE): build/jlte_top/7_final.odb scripts/layout_image.tcl
	@mkdir -p $(dir $@)
	IMAGE_DEF=build/jlte_top/7_final.def IMAGE_PNG=$@ IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	KIT_LEFS="$(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef build/jlte_tile/views/jlte_tile.lef" \
	    openroad -no_init -no_splash -exit scripts/layout_image.tcl 2>&1 | tail -3
