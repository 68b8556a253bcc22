# ------------------------------------------------------------------------------
# ir.mk  IR hot spots and drop maps of both levels
# ------------------------------------------------------------------------------

# ==============================================================================
# Hot spots
# ==============================================================================
# From the voltage tables of a level's whole sign-off run, against its share
# of the drop. At the top the report also adds the tile's own drop.
IR_RUN         ?= build/signoff/$(BLOCK)
IR_TILE_RUN    ?= build/signoff/jlte_tile
IR_TOP_RUN     ?= build/signoff/jlte_top
IR_REPORT      ?= $(BUILD)/reports/ir_hotspots.rpt
IR_SUM          = $(if $(filter jlte_top,$(BLOCK)),--tile $(IR_TILE_RUN) --tile-limits signoff/jlte_tile.limits.toml)

.PHONY: ir-hotspots tile-ir-hotspots top-ir-hotspots
ir-hotspots:
	@mkdir -p $(dir $(IR_REPORT))
	python3 scripts/ir_hotspots.py $(IR_RUN) --limits signoff/$(BLOCK).limits.toml $(IR_SUM) \
	    --report $(IR_REPORT)

tile-ir-hotspots:
	$(MAKE) BLOCK=jlte_tile ir-hotspots

top-ir-hotspots:
	$(MAKE) BLOCK=jlte_top ir-hotspots

# ==============================================================================
# Maps
# ==============================================================================
# Both rails of both levels, from the same runs, into doc/images unless
# IR_MAP_DIR names another folder. The system Python carries the imaging
# library. The top's maps rest on the SRAM power figure and are marked as
# estimates.
MAP_PYTHON     ?= /usr/bin/python3
IR_MAP_DIR     ?= doc/images
IR_MAP_RELEASE ?=
IR_TILE_MAPS    = $(IR_MAP_DIR)/ir_tile_vdd.png $(IR_MAP_DIR)/ir_tile_vss.png
IR_TOP_MAPS     = $(IR_MAP_DIR)/ir_top_vdd.png $(IR_MAP_DIR)/ir_top_vss.png
IR_TILE_LIMITS ?= signoff/jlte_tile.limits.toml
IR_TOP_LIMITS  ?= signoff/jlte_top.limits.toml
IR_ESTIMATE     = ESTIMATE: SRAM power from the $(call grade_value,sram_mw) mW figure on a typical-only view
comma          := ,
rail            = $(if $(filter vdd,$(1)),VDD,VSS)
map_title       = $(1) $(call rail,$(2)), static drop at the virus load$(if $(IR_MAP_RELEASE),$(comma) $(IR_MAP_RELEASE))

.PHONY: ir-maps
ir-maps: $(IR_TILE_MAPS) $(IR_TOP_MAPS)

$(IR_MAP_DIR)/ir_tile_%.png: FORCE
	@mkdir -p $(dir $@)
	$(MAP_PYTHON) scripts/ir_map.py $(IR_TILE_RUN) $(call rail,$*) $@ \
	    --limits $(IR_TILE_LIMITS) --scale 3 --bin 1 \
	    --title "$(call map_title,jlte_tile,$*)"

$(IR_MAP_DIR)/ir_top_%.png: FORCE
	@mkdir -p $(dir $@)
	$(MAP_PYTHON) scripts/ir_map.py $(IR_TOP_RUN) $(call rail,$*) $@ \
	    --limits $(IR_TOP_LIMITS) --scale 1 --bin 2 \
	    --title "$(call map_title,jlte_top,$*)" --estimate "$(IR_ESTIMATE)"
