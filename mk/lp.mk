# ------------------------------------------------------------------------------
# lp.mk  Release 2.1: the compact top recovered for power
# ------------------------------------------------------------------------------
# Release 1.1's top netlist laid out by the compact top's rules around
# release 1.1's tile, in its own folder and with release 2.1's values from
# constraints/releases/2.1.toml.
LP_TOP      := build/jlte_top_lp
LP_RELEASE  := 2.1
LP_TOP_MAKE  = $(MAKE) JLTE_RELEASE=$(LP_RELEASE) COMPACT_TOP=$(LP_TOP)

.PHONY: lp-top lp-place lp-cts lp-grt lp-picture
lp-top:
	$(LP_TOP_MAKE) compact compact-picture

lp-place:
	$(LP_TOP_MAKE) compact-place

lp-cts:
	$(LP_TOP_MAKE) compact-cts

lp-grt:
	$(LP_TOP_MAKE) compact-grt

# Picture of the routed top for the documents, drawn as release 2.0's
lp-picture:
	$(LP_TOP_MAKE) COMPACT_PICTURE=doc/images/jlte_top_lp.png compact-readme-picture

# ==============================================================================
# Layout digests
# ==============================================================================
RELEASE_2_1_DIGESTS := signoff/release-2.1.digests

.PHONY: check-release-2.1-layouts
check-release-2.1-layouts:
	python3 scripts/layout_digest.py --check $(RELEASE_2_1_DIGESTS)

# ==============================================================================
# Sign-off
# ==============================================================================
.PHONY: signoff-lp
signoff-lp:
	$(call signoff_run,jlte_top_lp) $(SIGNOFF_RELEASE)

# ==============================================================================
# Own checks
# ==============================================================================
# The checks of release 2.0's compact top, run on release 2.1's layout with
# its run and limits. Flat timing keeps release 2.0's bounds, and the port
# list must equal release 2.0's.
LP_SCAN         := build/scan_lp
LP_TOP_RUN       = $(SIGNOFF_OUT)/jlte_top_lp
LP_CHECK_MAKE    = $(LP_TOP_MAKE) COMPACT_SCAN=$(LP_SCAN) COMPACT_SIGNOFF=$(LP_TOP_RUN) \
                   COMPACT_LIMITS=signoff/jlte_top_lp.limits.toml \
                   PORTS_REFERENCE=build/jlte_top_compact/7_final.v

OWN_LP_GROUPS   := own-4state-lp own-scan-lp own-top-lp own-ir-lp
.PHONY: own-checks-lp $(OWN_LP_GROUPS) ir-maps-lp
own-checks-lp: $(OWN_LP_GROUPS)

# The RTL is release 1.1's, whose four-state reset check this is.
own-4state-lp:
	$(MAKE) own-4state-stop

own-scan-lp:
	$(LP_CHECK_MAKE) own-scan-compact

# Cells, clock report, flat timing, floorplan and SRAM bars, the port list,
# and the threshold-voltage share at every stage
own-top-lp:
	@status=0; \
	$(LP_CHECK_MAKE) -k own-top-compact check-compact-ports || status=1; \
	python3 scripts/vt_share.py $(LP_TOP) --report $(LP_TOP)/reports/vt_share.rpt || status=1; \
	exit $$status

own-ir-lp:
	$(LP_CHECK_MAKE) own-ir-compact

# Drop maps of release 2.1, for the hand-off
ir-maps-lp:
	$(MAKE) ir-maps IR_MAP_DIR=build/ir_maps_lp IR_MAP_RELEASE="release 2.1" \
	    IR_TILE_RUN=$(SIGNOFF_OUT)/jlte_tile_stop IR_TOP_RUN=$(LP_TOP_RUN) \
	    IR_TOP_LIMITS=signoff/jlte_top_lp.limits.toml
