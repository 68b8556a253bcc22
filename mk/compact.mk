# ------------------------------------------------------------------------------
# compact.mk  Release 2.0: the top in a compact outline
# ------------------------------------------------------------------------------
# Release 2.0 lays out release 1.1's top netlist anew around release 1.1's
# tile. Its floorplan is the compact variant's own, and its route adds a
# hold repair to the release top's; the other stages run the release top's
# stage scripts on the compact database.
COMPACT_TOP     ?= build/jlte_top_compact
COMPACT_TILE    := build/jlte_tile_stop
COMPACT_NETLIST := build/jlte_top_stop/1_synth.v
COMPACT_SPINE_ROWS ?=
COMPACT_HOOKS   := tools/compact_hooks.tcl

COMPACT_SLOW     = $(call kit_libs,SS) $(SRAM_LIB) $(COMPACT_TILE)/views/jlte_tile_SS.lib
COMPACT_FAST     = $(call kit_libs,FF) $(SRAM_LIB) $(COMPACT_TILE)/views/jlte_tile_FF.lib
COMPACT_VIEWS    = $(COMPACT_TILE)/views/jlte_tile.lef $(COMPACT_TILE)/views/jlte_tile_SS.lib \
                   $(COMPACT_TILE)/views/jlte_tile_FF.lib
COMPACT_ENV      = KIT_LIBS="$(COMPACT_SLOW)" KIT_LIBS_FAST="$(COMPACT_FAST)" KIT_DONT_USE="$(DONT_USE_KIT)" \
                   FLOW_BLOCK=jlte_top FLOW_BUILD=$(COMPACT_TOP) TILE_VIEWS=$(COMPACT_TILE)/views \
                   COMPACT_HOOKS=$(COMPACT_HOOKS) \
                   $(if $(COMPACT_SPINE_ROWS),COMPACT_SPINE_ROWS=$(COMPACT_SPINE_ROWS))
COMPACT_COMMON   = $(COMMON_TCL) $(KIT_TCL) $(FLOW_HOOKS) $(COMPACT_HOOKS) flow/jlte_top/setup.tcl flow/jlte_top/scan.tcl \
                   flow/jlte_top/fences.tcl $(call eco_sdc,jlte_top) $(RELEASE_FILES) $(COMPACT_VIEWS) $(SRAM_LIB)

# A call of make with BUILD set to the compact folder, which writes its
# views, names the same files in the release's stage rules, so these rules
# stay out of such a call.
ifneq ($(BUILD),$(COMPACT_TOP))

.PHONY: compact compact-floorplan compact-place compact-cts compact-grt compact-route compact-gds
compact:           $(COMPACT_TOP)/7_final.gds
compact-floorplan: $(COMPACT_TOP)/2_floorplan.odb
compact-place:     $(COMPACT_TOP)/3_place.odb
compact-cts:       $(COMPACT_TOP)/4_cts.odb
compact-grt:       $(COMPACT_TOP)/5_grt.odb
compact-route:     $(COMPACT_TOP)/6_route.odb

# ==============================================================================
# Netlist
# ==============================================================================
# Release 1.1's synthesized top, unchanged
$(COMPACT_TOP)/1_synth.v: $(COMPACT_NETLIST)
	@mkdir -p $(dir $@)
	cp $< $@

# ==============================================================================
# Stages
# ==============================================================================
# $(1) stage, $(2) database read, $(3) database written, $(4) stage script
define compact_stage
$(COMPACT_TOP)/stamps/$(1): $(COMPACT_TOP)/$(2) FORCE
	@$$(STAMP) $$@ $$< $(4) $$(COMPACT_COMMON) -- "$$(COMPACT_ENV)" "$$(KIT_LEFS)"

$(COMPACT_TOP)/$(3): $(COMPACT_TOP)/stamps/$(1)
	@mkdir -p $(COMPACT_TOP)/reports $(COMPACT_TOP)/logs
	$$(COMPACT_ENV) $$(PNR_RUN) $(firstword $(4)) 2>&1 | tee $(COMPACT_TOP)/logs/$(basename $(3)).log
endef

$(eval $(call compact_stage,floorplan,1_synth.v,2_floorplan.odb,flow/jlte_top_compact/floorplan.tcl \
    $(wildcard flow/jlte_top_compact/*.tcl) flow/jlte_top/floorplan_procs.tcl))
$(eval $(call compact_stage,place,2_floorplan.odb,3_place.odb,flow/jlte_top/place.tcl))
$(eval $(call compact_stage,cts,3_place.odb,4_cts.odb,flow/jlte_top/cts.tcl))
$(eval $(call compact_stage,grt,4_cts.odb,5_grt.odb,flow/jlte_top/grt.tcl))
$(eval $(call compact_stage,route,5_grt.odb,6_route.odb,flow/jlte_top_compact/route.tcl flow/jlte_top/route.tcl \
    flow/jlte_top_compact/setup.tcl))
$(eval $(call compact_stage,final,6_route.odb,7_final.odb,flow/jlte_top/final.tcl))

# ==============================================================================
# GDS merge
# ==============================================================================
# With release 1.1's tile GDS and abstract, as the ECO top is streamed
$(COMPACT_TOP)/7_final.gds: $(COMPACT_TOP)/7_final.odb $(COMPACT_TILE)/jlte_tile.gds scripts/top_stream_gds.py
	klayout -zz -r scripts/top_stream_gds.py \
	    -rd source=$(COMPACT_TOP)/7_final.def -rd gds=$@ -rd top=jlte_top \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(COMPACT_TILE)/views/jlte_tile.lef" \
	    -rd cells="$(KIT_GDS)" -rd blocks=$(COMPACT_TILE)/jlte_tile.gds \
	    -rd black_boxes=fakeram_256x64 2>&1 | tee $(COMPACT_TOP)/logs/7_gds.log

# ==============================================================================
# Pictures
# ==============================================================================
.PHONY: compact-image compact-picture
compact-image:   $(COMPACT_TOP)/image.png
compact-picture: $(COMPACT_TOP)/routed.png

COMPACT_LEFS     = $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(COMPACT_TILE)/views/jlte_tile.lef

# $(1) DEF, $(2) picture, $(3) 1 for the routed view
define compact_picture
QT_QPA_PLATFORM=offscreen IMAGE_ROUTED=$(3) IMAGE_WIDTH=800 IMAGE_DEF=$(1) IMAGE_PNG=$(abspath $(2)) \
IMAGE_LEFS="$(COMPACT_LEFS)" \
    openroad -no_init -no_splash -exit scripts/top_image.tcl > $(COMPACT_TOP)/logs/$(basename $(notdir $(2))).log 2>&1 \
    || { tail -20 $(COMPACT_TOP)/logs/$(basename $(notdir $(2))).log; exit 1; }
@test -s $(2) || { echo "compact: no picture written to $(2)"; exit 1; }
endef

$(COMPACT_TOP)/image.png: $(COMPACT_TOP)/3_place.odb scripts/top_image.tcl
	$(call compact_picture,$(COMPACT_TOP)/3_place.def,$@,)

$(COMPACT_TOP)/routed.png: $(COMPACT_TOP)/7_final.odb scripts/top_image.tcl
	$(call compact_picture,$(COMPACT_TOP)/7_final.def,$@,1)

endif

# ==============================================================================
# Picture for the README
# ==============================================================================
# Drawn as the release top's, from the final DEF with the tile's abstract
# and the SRAM's LEF. The rule reads the final DEF, which no rule names, so
# that drawing never starts a stage.
COMPACT_PICTURE := doc/images/jlte_top_compact.png

.PHONY: compact-readme-picture
compact-readme-picture: $(COMPACT_PICTURE)

$(COMPACT_PICTURE): $(COMPACT_TOP)/7_final.def scripts/layout_image.tcl
	@mkdir -p $(dir $@)
	IMAGE_DEF=$(COMPACT_TOP)/7_final.def IMAGE_PNG=$@ IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	KIT_LEFS="$(COMPACT_LEFS)" \
	    openroad -no_init -no_splash -exit scripts/layout_image.tcl 2>&1 | tail -3
