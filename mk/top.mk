# ------------------------------------------------------------------------------
# top.mk  Top views, checks, GDS merge and flat timing
# ------------------------------------------------------------------------------
# A top built in a folder of its own (BUILD on the command line) keeps its
# views.
TOP_BUILD       := $(if $(filter jlte_top,$(BLOCK)),$(or $(BUILD),build/jlte_top),build/jlte_top)
TILE_VIEWS      ?= build/jlte_tile/views
TILE_VIEW_FILES  = $(TILE_VIEWS)/jlte_tile.lef $(TILE_VIEWS)/jlte_tile_SS.lib $(TILE_VIEWS)/jlte_tile_FF.lib
SRAM_LIB         = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export TILE_VIEWS

# ==============================================================================
# Views at each stage
# ==============================================================================
# Synthesis keeps the tile a black box and maps the SRAMs to the kit's
# macro. Every later stage also reads the tile's slow timing view. The
# macro views are read after the cells, since the first Liberty sets the
# time unit. The additions are private, so that a stage does not hand them
# on to the stages it depends on.
$(TOP_BUILD)/1_synth.v: private export SYNTH_BLACKBOXES := jlte_tile
$(TOP_BUILD)/%: private KIT_LIBS_SS += $(SRAM_LIB)
$(TOP_BUILD)/%: private KIT_LIBS_SYN += $(SRAM_LIB)
$(TOP_BUILD)/stamps/floorplan $(TOP_BUILD)/2_floorplan.odb \
$(TOP_BUILD)/stamps/place $(TOP_BUILD)/3_place.odb \
$(TOP_BUILD)/checks/% $(TOP_BUILD)/image.png: private KIT_LIBS_SS += $(TILE_VIEWS)/jlte_tile_SS.lib

# From the clock tree on, the stages also time the fast corner. The SRAM
# has a typical view only, which serves both corners under its own derate.
TOP_TIMED       = $(foreach stage,cts grt route final,$(TOP_BUILD)/stamps/$(stage)) \
                  $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/5_grt.odb $(TOP_BUILD)/6_route.odb \
                  $(TOP_BUILD)/7_final.odb $(TOP_BUILD)/checks/top_clock.ok
$(TOP_TIMED): private KIT_LIBS_SS += $(TILE_VIEWS)/jlte_tile_SS.lib
$(TOP_TIMED): private KIT_LIBS_FF += $(SRAM_LIB) $(TILE_VIEWS)/jlte_tile_FF.lib

# The top's own views read the SRAM's view and the tile's view of their
# corner. The SRAM's typical view serves every corner.
$(TOP_BUILD)/stamps/views_SS $(TOP_BUILD)/views/jlte_top.lef \
$(TOP_BUILD)/views/jlte_top_SS.lib: private KIT_LIBS_SS += $(TILE_VIEWS)/jlte_tile_SS.lib
$(TOP_BUILD)/stamps/views_TT \
$(TOP_BUILD)/views/jlte_top_TT.lib: private KIT_LIBS_TT += $(SRAM_LIB) $(TILE_VIEWS)/jlte_tile_TT.lib
$(TOP_BUILD)/stamps/views_FF \
$(TOP_BUILD)/views/jlte_top_FF.lib: private KIT_LIBS_FF += $(SRAM_LIB) $(TILE_VIEWS)/jlte_tile_FF.lib

# The floorplan is redone when the tile's views change. They come from
# make BLOCK=jlte_tile views.
$(TOP_BUILD)/stamps/tile_views: FORCE
	@$(STAMP) $@ $(TILE_VIEW_FILES) --
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/stamps/tile_views

# ==============================================================================
# Checks and picture
# ==============================================================================
.PHONY: check-top-floorplan top-image top-clock-report
check-top-floorplan: $(TOP_BUILD)/checks/top_floorplan.ok
top-image: $(TOP_BUILD)/image.png
top-clock-report: $(TOP_BUILD)/checks/top_clock.ok

$(TOP_BUILD)/checks/top_floorplan.ok: $(TOP_BUILD)/3_place.odb scripts/check_top_floorplan.tcl \
                                      flow/common/kit.tcl flow/common/scan.tcl $(wildcard flow/jlte_top/*.tcl)
	@mkdir -p $(dir $@)
	CHECK_DB=$< KIT_LIBS="$(KIT_LIBS_SS)" KIT_DONT_USE="$(DONT_USE_KIT)" \
	    $(PNR_RUN) scripts/check_top_floorplan.tcl 2>&1 | tee $(dir $@)top_floorplan.log
	@touch $@

# The picture is drawn by OpenROAD from the placed DEF.
$(TOP_BUILD)/image.png: $(TOP_BUILD)/3_place.odb scripts/top_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP_BUILD)/3_place.def IMAGE_PNG=$(abspath $@) \
	IMAGE_LEFS="$(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE_VIEWS)/jlte_tile.lef" \
	    openroad -no_init -no_splash -exit scripts/top_image.tcl > $(TOP_BUILD)/logs/image.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/image.log; exit 1; }
	@test -s $@ || { echo "top-image: no picture written"; tail -5 $(TOP_BUILD)/logs/image.log; exit 1; }

# Clock latency, skew and the balance of tiles and SRAMs, on the latest
# stage with a tree.
TOP_CLOCK_DB     = $(lastword $(wildcard $(foreach stage,4_cts 5_grt 6_route 7_final,$(TOP_BUILD)/$(stage).odb)))

$(TOP_BUILD)/checks/top_clock.ok: FORCE
	@test -n "$(TOP_CLOCK_DB)" || { echo "top-clock-report: no stage with a clock tree in $(TOP_BUILD)"; exit 1; }
	@mkdir -p $(dir $@) $(TOP_BUILD)/reports
	CHECK_DB=$(TOP_CLOCK_DB) FLOW_BLOCK=jlte_top $(STAGE_ENV) \
	    $(PNR_RUN) scripts/top_clock_report.tcl 2>&1 | tee $(dir $@)top_clock.log
	@touch $@

# ==============================================================================
# GDS merge
# ==============================================================================
# The final DEF with the cells' layouts and the tile's own GDS, streamed by
# KLayout with the platform's layer map. The SRAM has no layout in the kit
# and stays an empty cell.
TILE_GDS         ?= build/jlte_tile/jlte_tile.gds
TOP_GDS_LEFS      = $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE_VIEWS)/jlte_tile.lef

.PHONY: top-gds
top-gds: $(TOP_BUILD)/7_final.gds

$(TOP_BUILD)/7_final.gds: $(TOP_BUILD)/7_final.odb $(TILE_GDS) scripts/top_stream_gds.py
	klayout -zz -r scripts/top_stream_gds.py \
	    -rd source=$(TOP_BUILD)/7_final.def -rd gds=$@ -rd top=jlte_top \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(TOP_GDS_LEFS)" -rd cells="$(KIT_GDS)" \
	    -rd blocks=$(TILE_GDS) -rd black_boxes=fakeram_256x64 2>&1 | tee $(TOP_BUILD)/logs/7_gds.log

# ==============================================================================
# Flat timing
# ==============================================================================
# Both levels' final netlists and parasitics, the tile's under each of its
# eight instances, timed at both corners in functional mode. The tile's
# timing views stay out, so that its instances link to its netlist.
TILE_BUILD       ?= build/jlte_tile

.PHONY: flat-timing
flat-timing: $(TOP_BUILD)/checks/flat_timing.ok

$(TOP_BUILD)/checks/flat_timing.ok: $(TOP_BUILD)/7_final.odb $(TILE_BUILD)/7_final.odb scripts/flat_timing.tcl
	@mkdir -p $(dir $@) $(TOP_BUILD)/reports
	FLAT_TOP_NETLIST=$(TOP_BUILD)/7_final.v FLAT_TOP_SPEF=$(TOP_BUILD)/7_final.spef \
	FLAT_TILE_NETLIST=$(TILE_BUILD)/7_final.v FLAT_TILE_SPEF=$(TILE_BUILD)/7_final.spef \
	FLAT_REPORT=$(TOP_BUILD)/reports/flat_timing.rpt KIT_LEFS="$(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef" \
	KIT_LIBS="$(call kit_libs,SS) $(SRAM_LIB)" KIT_LIBS_FAST="$(call kit_libs,FF) $(SRAM_LIB)" \
	    $(PNR_RUN) scripts/flat_timing.tcl 2>&1 | tee $(dir $@)flat_timing.log
	@touch $@

# ==============================================================================
# Routed picture
# ==============================================================================
.PHONY: top-picture
top-picture: $(TOP_BUILD)/routed.png

$(TOP_BUILD)/routed.png: $(TOP_BUILD)/7_final.odb scripts/top_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_ROUTED=1 IMAGE_WIDTH=800 IMAGE_DEF=$(TOP_BUILD)/7_final.def IMAGE_PNG=$(abspath $@) \
	IMAGE_LEFS="$(TOP_GDS_LEFS)" \
	    openroad -no_init -no_splash -exit scripts/top_image.tcl > $(TOP_BUILD)/logs/routed_image.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/routed_image.log; exit 1; }
	@test -s $@ || { echo "top-picture: no picture written"; tail -5 $(TOP_BUILD)/logs/routed_image.log; exit 1; }
