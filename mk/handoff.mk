# ------------------------------------------------------------------------------
# handoff.mk  Hand-off views of both levels and every release
# ------------------------------------------------------------------------------
HANDOFF          := build/handoff
HANDOFF_CORNERS  := SS TT FF
HANDOFF_RELEASES := 1.0 1.1 2.0 2.1 3.0
HANDOFF_FILES    :=

# Layouts and IR maps of each release. Release 1.1 is the ECO of both
# levels on release 1.0's routed databases.
HANDOFF_TILE_1.0 := build/jlte_tile
HANDOFF_TOP_1.0  := build/jlte_top
HANDOFF_MAPS_1.0 := doc/images
HANDOFF_TILE_1.1 := build/jlte_tile_stop
HANDOFF_TOP_1.1  := build/jlte_top_stop
HANDOFF_MAPS_1.1 := build/ir_maps_stop

# Release 2.0 is release 1.1's top netlist in the compact outline, around
# release 1.1's tile.
HANDOFF_TILE_2.0 := build/jlte_tile_stop
HANDOFF_TOP_2.0  := build/jlte_top_compact
HANDOFF_MAPS_2.0 := build/ir_maps_compact

# Release 3.0 is the 1.2 GHz grade of release 2.0, both levels laid out
# afresh.
HANDOFF_TILE_3.0 := build/jlte_tile_1200
HANDOFF_TOP_3.0  := build/jlte_top_1200
HANDOFF_MAPS_3.0 := build/ir_maps_1200

# Release 2.1 is release 2.0's compact top laid out again for less power,
# around the same tile.
HANDOFF_TILE_2.1 := build/jlte_tile_stop
HANDOFF_TOP_2.1  := build/jlte_top_lp
HANDOFF_MAPS_2.1 := build/ir_maps_lp

# $(1) release, $(2) level
handoff_dir       = $(HANDOFF)/release-$(1)/$(2)

# The rules of a release name its sources by the stem, and some sources are
# named in files read after this one, so prerequisites are expanded twice.
.SECONDEXPANSION:

.PHONY: handoff handoff-build handoff-files handoff-check

# ==============================================================================
# Both releases
# ==============================================================================
# Each level is built before the views are gathered, the tile first, since
# the top reads its views and merges its GDS. The ECO top's, the compact
# top's and the 1.2 GHz top's own views are written from their final
# databases with their tile's views, as are release 2.1's. Every hand-off
# file is then gathered, and the check lists each one that is missing, so
# that one call shows all that could not be made.
handoff-build:
	$(MAKE) BLOCK=jlte_tile gds views
	$(MAKE) BLOCK=jlte_top gds views
	$(MAKE) eco-tile
	$(MAKE) eco-top
	$(MAKE) BLOCK=jlte_top BUILD=$(HANDOFF_TOP_1.1) TILE_VIEWS=$(HANDOFF_TILE_1.1)/views views
	$(MAKE) compact
	$(MAKE) BLOCK=jlte_top BUILD=$(HANDOFF_TOP_2.0) TILE_VIEWS=$(HANDOFF_TILE_2.0)/views views
	$(MAKE) tile-1200
	$(MAKE) top-1200
	$(MAKE) JLTE_GRADE=1200 BLOCK=jlte_top BUILD=$(HANDOFF_TOP_3.0) TILE_VIEWS=$(HANDOFF_TILE_3.0)/views views
	$(MAKE) lp-top
	$(MAKE) BLOCK=jlte_top BUILD=$(HANDOFF_TOP_2.1) TILE_VIEWS=$(HANDOFF_TILE_2.1)/views views

handoff:
	@status=0; \
	$(MAKE) handoff-build || status=1; \
	$(MAKE) -k handoff-files || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	exit $$status

# $(1) hand-off file, $(2) its source
define handoff_copy
HANDOFF_FILES += $(1)
$(1): $(2)
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef

# ==============================================================================
# Tile
# ==============================================================================
# The kit has one set of extraction rules, so the SPEF of every corner is the
# one extraction of the final stage.
$(foreach release,$(HANDOFF_RELEASES), \
    $(eval tile_views := $(HANDOFF_TILE_$(release))/views) \
    $(eval $(call handoff_copy,$(call handoff_dir,$(release),jlte_tile)/jlte_tile.gds,$(HANDOFF_TILE_$(release))/jlte_tile.gds)) \
    $(eval $(call handoff_copy,$(call handoff_dir,$(release),jlte_tile)/jlte_tile.lef,$(tile_views)/jlte_tile.lef)) \
    $(eval $(call handoff_copy,$(call handoff_dir,$(release),jlte_tile)/jlte_tile.v,$(HANDOFF_TILE_$(release))/7_final.v)) \
    $(eval $(call handoff_copy,$(call handoff_dir,$(release),jlte_tile)/jlte_tile_func.sdc,$(HANDOFF_TILE_$(release))/7_final.sdc)) \
    $(eval $(call handoff_copy,$(call handoff_dir,$(release),jlte_tile)/jlte_tile_shift.sdc,$(HANDOFF_TILE_$(release))/7_final_shift.sdc)) \
    $(foreach corner,$(HANDOFF_CORNERS), \
        $(eval $(call handoff_copy,$(call handoff_dir,$(release),jlte_tile)/jlte_tile_$(corner).lib,$(tile_views)/jlte_tile_$(corner).lib)) \
        $(eval $(call handoff_copy,$(call handoff_dir,$(release),jlte_tile)/jlte_tile_$(corner).spef,$(HANDOFF_TILE_$(release))/7_final.spef))))

# Pin order of the north edge, one port bit a line. The ECO keeps every pin,
# and release 2.0 takes release 1.1's tile, so every release has the same
# order.
HANDOFF_PIN_ORDER := $(foreach release,$(HANDOFF_RELEASES),$(call handoff_dir,$(release),jlte_tile)/jlte_tile_pin_order.txt)
HANDOFF_FILES     += $(HANDOFF_PIN_ORDER)

$(HANDOFF_PIN_ORDER): flow/jlte_tile/pin_order.tcl
	@mkdir -p $(dir $@)
	{ echo "# jlte_tile north-edge pins from west to east, written by make handoff from $<"; \
	  echo 'source $<; puts [join [tile_pin_bits] \n]' | tclsh; } > $@

# ==============================================================================
# Top
# ==============================================================================
# Fill and tap cells, which have no pins, are left out of the netlist, as
# the tile's final stage leaves them out of its own.
$(foreach release,$(HANDOFF_RELEASES), \
    $(eval $(call handoff_copy,$(call handoff_dir,$(release),jlte_top)/jlte_top.gds,$(HANDOFF_TOP_$(release))/7_final.gds)) \
    $(eval $(call handoff_copy,$(call handoff_dir,$(release),jlte_top)/jlte_top.lef,$(HANDOFF_TOP_$(release))/views/jlte_top.lef)) \
    $(foreach mode,func shift mbist, \
        $(eval $(call handoff_copy,$(call handoff_dir,$(release),jlte_top)/jlte_top_$(mode).sdc,$(HANDOFF_TOP_$(release))/7_final_$(mode).sdc))) \
    $(foreach corner,$(HANDOFF_CORNERS), \
        $(eval $(call handoff_copy,$(call handoff_dir,$(release),jlte_top)/jlte_top_$(corner).lib,$(HANDOFF_TOP_$(release))/views/jlte_top_$(corner).lib)) \
        $(eval $(call handoff_copy,$(call handoff_dir,$(release),jlte_top)/jlte_top_$(corner).spef,$(HANDOFF_TOP_$(release))/7_final.spef))))

HANDOFF_TOP_NETLISTS := $(foreach release,$(HANDOFF_RELEASES),$(call handoff_dir,$(release),jlte_top)/jlte_top.v)
HANDOFF_FILES        += $(HANDOFF_TOP_NETLISTS)

$(HANDOFF)/release-%/jlte_top/jlte_top.v: $$(HANDOFF_TOP_$$*)/7_final.v
	@mkdir -p $(dir $@)
	grep -Ev '^ *[A-Za-z0-9_]+ +[^ ]+ +\(\);$$' $< > $@

# ==============================================================================
# Virus activity
# ==============================================================================
# The virus run of each release's testbench on its two routed netlists, in
# the four-state simulator with the cells' Liberty functions. Its activity
# over the virus window, which the bench prints as virus_start_ns and
# virus_end_ns, goes to one SAIF per level, the tile's from tile 0 as in its
# sign-off. Releases 1.1 and 2.0 run the patched testbench.
ACTIVITY           := build/activity
ACTIVITY_SOURCES_1.0 = $(SCAN_CELLS) $(SCAN_TOP_MODELS) $(HANDOFF_TILE_1.0)/7_final.v \
                       $(call handoff_dir,1.0,jlte_top)/jlte_top.v $(BENCH_FILES)
ACTIVITY_SOURCES_1.1 = $(SCAN_CELLS) $(SCAN_TOP_MODELS) $(HANDOFF_TILE_1.1)/7_final.v \
                       $(call handoff_dir,1.1,jlte_top)/jlte_top.v $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
ACTIVITY_NEEDS_1.1   = $(ECO_SRC)/applied
ACTIVITY_SOURCES_2.0 = $(SCAN_CELLS) $(SCAN_TOP_MODELS) $(HANDOFF_TILE_2.0)/7_final.v \
                       $(call handoff_dir,2.0,jlte_top)/jlte_top.v $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
ACTIVITY_NEEDS_2.0   = $(ECO_SRC)/applied
ACTIVITY_SOURCES_3.0 = $(SCAN_CELLS) $(SCAN_TOP_MODELS) $(HANDOFF_TILE_3.0)/7_final.v \
                       $(call handoff_dir,3.0,jlte_top)/jlte_top.v $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
ACTIVITY_NEEDS_3.0   = $(ECO_SRC)/applied
ACTIVITY_SOURCES_2.1 = $(SCAN_CELLS) $(SCAN_TOP_MODELS) $(HANDOFF_TILE_2.1)/7_final.v \
                       $(call handoff_dir,2.1,jlte_top)/jlte_top.v $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
ACTIVITY_NEEDS_2.1   = $(ECO_SRC)/applied

virus_figure = $$(awk '$$1 == "FIGURE" && $$2 == "$(2)" { print $$3 }' $(1)virus.log)

$(ACTIVITY)/release-%/virus.vcd: $$(ACTIVITY_NEEDS_$$*) $$(ACTIVITY_SOURCES_$$*)
	@mkdir -p $(dir $@)
	@printf "%s\n" $(abspath $(ACTIVITY_SOURCES_$*)) > $(dir $@)sources.f
	$(SIM_4STATE) $(SIM_4STATE_FLAGS) $(SIM_4STATE_ZERO_START) $(SIM_4STATE_VCD) $@ \
	    $(SIM_4STATE_FILES) $(dir $@)sources.f $(SIM_4STATE_TOP) $(BENCH_TOP) $(call bench_args,virus) \
	    > $(dir $@)virus.log 2>&1 || { tail -n 20 $(dir $@)virus.log; exit 1; }
	@last=$$(grep -v -e '^$$' $(dir $@)virus.log | tail -n 1); \
	if [ "$$last" != "BENCH PASS" ]; then tail -n 20 $(dir $@)virus.log; rm -f $@; exit 1; fi
	@grep '^FIGURE virus_' $(dir $@)virus.log

HANDOFF_FILES += $(foreach release,$(HANDOFF_RELEASES), \
                     $(call handoff_dir,$(release),jlte_top)/jlte_top_virus.saif \
                     $(call handoff_dir,$(release),jlte_tile)/jlte_tile_virus.saif)

$(HANDOFF)/release-%/jlte_top/jlte_top_virus.saif $(HANDOFF)/release-%/jlte_tile/jlte_tile_virus.saif: \
        $(ACTIVITY)/release-%/virus.vcd scripts/vcd_to_saif.py
	@mkdir -p $(HANDOFF)/release-$*/jlte_top $(HANDOFF)/release-$*/jlte_tile
	python3 scripts/vcd_to_saif.py $< \
	    --from-ns $(call virus_figure,$(dir $<),virus_start_ns) \
	    --to-ns $(call virus_figure,$(dir $<),virus_end_ns) \
	    --scope tb_jlte.dut $(HANDOFF)/release-$*/jlte_top/jlte_top_virus.saif \
	    --scope tb_jlte.dut.u_tile0 $(HANDOFF)/release-$*/jlte_tile/jlte_tile_virus.saif

# ==============================================================================
# IR maps
# ==============================================================================
# The maps of both rails are drawn from the sign-off runs' voltage tables:
# release 1.0's by make ir-maps, which are committed in doc/images, and
# release 1.1's by make ir-maps-stop, release 2.0's by make
# ir-maps-compact, release 2.1's by make ir-maps-lp and release 3.0's by
# make ir-maps-1200. They are copied as drawn, never drawn again here. The top's maps carry the line that marks them as estimates
# on the SRAM power figure.
ir_map_file = $(HANDOFF_MAPS_$(1))/ir_$(subst jlte_,,$(2))_$(if $(filter VDD,$(3)),vdd,vss).png

# $(1) hand-off file, $(2) the map
define handoff_map
HANDOFF_FILES += $(1)
$(1): FORCE
	@mkdir -p $$(dir $$@)
	@test -s $(2) || { echo "handoff: $(2) is not drawn"; exit 1; }
	cp $(2) $$@
endef

$(foreach release,$(HANDOFF_RELEASES),$(foreach level,jlte_tile jlte_top,$(foreach net,VDD VSS, \
    $(eval $(call handoff_map,$(call handoff_dir,$(release),$(level))/$(level)_ir_$(net).png,$(call ir_map_file,$(release),$(level),$(net)))))))

# ==============================================================================
# Gathering and check
# ==============================================================================
handoff-files: $(HANDOFF_FILES)

handoff-check:
	@missing=0; \
	for file in $(sort $(HANDOFF_FILES)); do \
	    if [ -s $$file ]; then printf "%12d  %s\n" $$(stat -c %s $$file) $$file; \
	    else echo "handoff: $$file is missing or empty"; missing=1; fi; \
	done; \
	exit $$missing
