# ------------------------------------------------------------------------------
# top.mk  Top-level macros, tile views and picture
# ------------------------------------------------------------------------------
TOP_BUILD       := build/jlte_top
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
$(TOP_BUILD)/stamps/floorplan $(TOP_BUILD)/2_floorplan.odb \
$(TOP_BUILD)/stamps/place $(TOP_BUILD)/3_place.odb \
$(TOP_BUILD)/checks/% $(TOP_BUILD)/image.png: private KIT_LIBS_SS += $(TILE_VIEWS)/jlte_tile_SS.lib

# The floorplan is redone when the tile's views change. They come from
# make BLOCK=jlte_tile views.
$(TOP_BUILD)/stamps/tile_views: FORCE
	@$(STAMP) $@ $(TILE_VIEW_FILES) --
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/stamps/tile_views

# ==============================================================================
# Checks and picture
# ==============================================================================
.PHONY: check-top-floorplan top-image
check-top-floorplan: $(TOP_BUILD)/checks/top_floorplan.ok
top-image: $(TOP_BUILD)/image.png

$(TOP_BUILD)/checks/top_floorplan.ok: $(TOP_BUILD)/3_place.odb scripts/check_top_floorplan.tcl \
                                      $(wildcard flow/jlte_top/*.tcl)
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
