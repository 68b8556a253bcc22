# -----------------------------------------------------------------------------
# signoff.mk  Full build of both levels and their sign-off
# -----------------------------------------------------------------------------

SIGNOFF_OUT   := build/signoff
SIGNOFF_JOBS  ?= 8

.PHONY: all signoff signoff-tile signoff-top own-checks

# =============================================================================
# Both levels to GDS and views
# =============================================================================
# The tile comes first: the top reads its views and merges its GDS.
all:
	$(MAKE) BLOCK=jlte_tile handoff
	$(MAKE) BLOCK=jlte_tile picture
	$(MAKE) BLOCK=jlte_top top-gds top-picture

# =============================================================================
# Sign-off command, one level at a time
# =============================================================================
# The top's levels check reads the tile's whole run under build/signoff.
signoff-tile:
	signoff run signoff/jlte_tile.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/jlte_tile

signoff-top:
	signoff run signoff/jlte_top.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/jlte_top

# =============================================================================
# Own checks for what the command does not measure
# =============================================================================
own-checks:
	$(MAKE) sim-4state
	$(MAKE) scan-sim
	$(MAKE) BLOCK=jlte_tile report-cells report-clock check-floorplan
	$(MAKE) BLOCK=jlte_top report-cells check-top-floorplan top-clock-report flat-timing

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
	exit $$status
