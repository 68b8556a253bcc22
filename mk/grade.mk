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
# The views are made in a call of their own, since they read the latest
# stage database that exists when make starts, and the layout may run
# beside other jobs.
tile-1200:
	$(MAKE) BLOCK=jlte_tile_1200 gds
	$(MAKE) BLOCK=jlte_tile_1200 views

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

# Pictures of both routed levels for the documents, drawn as release 2.0's
.PHONY: pictures-1200
pictures-1200:
	$(MAKE) BLOCK=jlte_tile_1200 picture
	$(GRADE_TOP_MAKE) COMPACT_PICTURE=doc/images/jlte_top_1200.png compact-readme-picture

# ==============================================================================
# Own checks
# ==============================================================================
# The release 2.0 checks of the compact top, run on the grade's top with the
# grade's tile, runs and limits. Flat timing must meet setup and hold, and
# the port list must equal release 2.0's.
GRADE_SCAN       := build/scan_1200
GRADE_TILE_RUN    = $(SIGNOFF_OUT)/jlte_tile_1200
GRADE_TOP_RUN     = $(SIGNOFF_OUT)/jlte_top_1200
GRADE_CHECK_MAKE  = $(GRADE_TOP_MAKE) COMPACT_SCAN=$(GRADE_SCAN) \
                    COMPACT_SIGNOFF=$(GRADE_TOP_RUN) COMPACT_TILE_RUN=$(GRADE_TILE_RUN) \
                    COMPACT_LIMITS=signoff/jlte_top_1200.limits.toml \
                    COMPACT_TILE_LIMITS=signoff/jlte_tile_1200.limits.toml \
                    COMPACT_SETUP_BOUND_PS=0 COMPACT_HOLD_BOUND_PS=0 \
                    PORTS_REFERENCE=build/jlte_top_compact/7_final.v

OWN_1200_GROUPS  := own-4state-1200 own-scan-1200 own-tile-1200 own-top-1200 own-ir-1200
.PHONY: own-checks-1200 $(OWN_1200_GROUPS) ir-maps-1200
own-checks-1200: $(OWN_1200_GROUPS)

# The grade's RTL is release 1.1's, whose four-state reset check this is.
own-4state-1200:
	$(MAKE) own-4state-stop

own-scan-1200:
	$(GRADE_CHECK_MAKE) own-scan-compact

# Cells, utilization and SLVT share at placement and routed, the floorplan
# targets, the clock report, and the threshold-voltage share at every stage
own-tile-1200:
	@status=0; \
	$(MAKE) -k BLOCK=jlte_tile_1200 report-cells report-clock check-floorplan || status=1; \
	$(MAKE) $(GRADE_TILE)/checks/cells_routed.ok || status=1; \
	python3 scripts/vt_share.py $(GRADE_TILE) --report $(GRADE_TILE)/reports/vt_share.rpt || status=1; \
	exit $$status

$(GRADE_TILE)/checks/cells_routed.ok: $(GRADE_TILE)/7_final.odb scripts/report_cells.tcl flow/common/kit.tcl
	@mkdir -p $(dir $@)
	CHECK_DB=$< KIT_LIBS="$(call kit_libs,SS,R L SL)" KIT_DONT_USE="$(DONT_USE_KIT)" \
	    $(PNR_RUN) scripts/report_cells.tcl 2>&1 | tee $(dir $@)cells_routed.log
	@touch $@

# Worst tile paths by class at placement and on the final layout
.PHONY: tile-1200-paths
tile-1200-paths:
	@mkdir -p $(GRADE_TILE)/reports
	JLTE_GRADE=1200 CHECK_DB=$(GRADE_TILE)/3_place.odb CHECK_REPORT=$(GRADE_TILE)/reports/3_place.classes.rpt \
	KIT_LIBS="$(call kit_libs,SS,R L SL)" KIT_DONT_USE="$(DONT_USE_KIT)" \
	    $(PNR_RUN) scripts/path_classes.tcl 2>&1 | tail -8
	JLTE_GRADE=1200 CHECK_DB=$(GRADE_TILE)/7_final.odb CHECK_SPEF=$(GRADE_TILE)/7_final.spef \
	CHECK_REPORT=$(GRADE_TILE)/reports/7_final.classes.rpt \
	KIT_LIBS="$(call kit_libs,SS,R L SL)" KIT_DONT_USE="$(DONT_USE_KIT)" \
	    $(PNR_RUN) scripts/path_classes.tcl 2>&1 | tail -8

own-top-1200:
	@status=0; \
	$(GRADE_CHECK_MAKE) -k own-top-compact check-compact-ports || status=1; \
	python3 scripts/vt_share.py $(GRADE_TOP) --report $(GRADE_TOP)/reports/vt_share.rpt || status=1; \
	exit $$status

own-ir-1200:
	@status=0; \
	$(MAKE) BLOCK=jlte_tile_1200 IR_RUN=$(GRADE_TILE_RUN) \
	    IR_REPORT=$(GRADE_TILE)/reports/ir_hotspots.rpt ir-hotspots || status=1; \
	$(GRADE_CHECK_MAKE) own-ir-compact || status=1; \
	exit $$status

# Drop maps of release 3.0, for the hand-off
ir-maps-1200:
	$(MAKE) JLTE_GRADE=1200 ir-maps IR_MAP_DIR=build/ir_maps_1200 IR_MAP_RELEASE="release 3.0" \
	    IR_TILE_RUN=$(GRADE_TILE_RUN) IR_TOP_RUN=$(GRADE_TOP_RUN) \
	    IR_TILE_LIMITS=signoff/jlte_tile_1200.limits.toml IR_TOP_LIMITS=signoff/jlte_top_1200.limits.toml
