# ------------------------------------------------------------------------------
# handoff.mk  Hand-off views of both levels
# ------------------------------------------------------------------------------
HANDOFF          := build/handoff
HANDOFF_TILE     := $(HANDOFF)/jlte_tile
HANDOFF_TOP      := $(HANDOFF)/jlte_top
HANDOFF_CORNERS  := SS TT FF
HANDOFF_FILES    :=

.PHONY: handoff handoff-files handoff-check

# ==============================================================================
# Both levels
# ==============================================================================
# The tile is built first, since the top reads its views and merges its
# GDS. Every hand-off file is then gathered, and the check lists each one
# that is missing, so that one call shows all that could not be made.
handoff:
	$(MAKE) BLOCK=jlte_tile gds views
	$(MAKE) BLOCK=jlte_top gds views
	@status=0; \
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
$(eval $(call handoff_copy,$(HANDOFF_TILE)/jlte_tile.gds,build/jlte_tile/jlte_tile.gds))
$(eval $(call handoff_copy,$(HANDOFF_TILE)/jlte_tile.lef,build/jlte_tile/views/jlte_tile.lef))
$(eval $(call handoff_copy,$(HANDOFF_TILE)/jlte_tile.v,build/jlte_tile/7_final.v))
$(eval $(call handoff_copy,$(HANDOFF_TILE)/jlte_tile_func.sdc,build/jlte_tile/7_final.sdc))
$(eval $(call handoff_copy,$(HANDOFF_TILE)/jlte_tile_shift.sdc,build/jlte_tile/7_final_shift.sdc))
$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_copy,$(HANDOFF_TILE)/jlte_tile_$(corner).lib,build/jlte_tile/views/jlte_tile_$(corner).lib)) \
    $(eval $(call handoff_copy,$(HANDOFF_TILE)/jlte_tile_$(corner).spef,build/jlte_tile/7_final.spef)))

# Pin order of the north edge, one port bit a line
HANDOFF_FILES += $(HANDOFF_TILE)/jlte_tile_pin_order.txt

$(HANDOFF_TILE)/jlte_tile_pin_order.txt: flow/jlte_tile/pin_order.tcl
	@mkdir -p $(dir $@)
	{ echo "# jlte_tile north-edge pins from west to east, written by make handoff from $<"; \
	  echo 'source $<; puts [join [tile_pin_bits] \n]' | tclsh; } > $@

# ==============================================================================
# Top
# ==============================================================================
# Fill and tap cells, which have no pins, are left out of the netlist, as
# the tile's final stage leaves them out of its own.
$(eval $(call handoff_copy,$(HANDOFF_TOP)/jlte_top.gds,build/jlte_top/7_final.gds))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/jlte_top.lef,build/jlte_top/views/jlte_top.lef))
$(foreach mode,func shift mbist, \
    $(eval $(call handoff_copy,$(HANDOFF_TOP)/jlte_top_$(mode).sdc,build/jlte_top/7_final_$(mode).sdc)))
$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_copy,$(HANDOFF_TOP)/jlte_top_$(corner).lib,build/jlte_top/views/jlte_top_$(corner).lib)) \
    $(eval $(call handoff_copy,$(HANDOFF_TOP)/jlte_top_$(corner).spef,build/jlte_top/7_final.spef)))

HANDOFF_FILES += $(HANDOFF_TOP)/jlte_top.v

$(HANDOFF_TOP)/jlte_top.v: build/jlte_top/7_final.v
	@mkdir -p $(dir $@)
	grep -Ev '^ *[A-Za-z0-9_]+ +[^ ]+ +\(\);$$' $< > $@

# ==============================================================================
# Virus activity
# ==============================================================================
# The virus run of the testbench on both routed netlists, in the four-state
# simulator with the cells' Liberty functions. Its activity over the virus
# window, which the bench prints as virus_start_ns and virus_end_ns, goes
# to one SAIF per level, the tile's from tile 0 as in its sign-off.
# The cell models and bench files are named in scan.mk and bench.mk, which
# are read after this file, so the sources are expanded a second time.
ACTIVITY         := build/activity
ACTIVITY_SOURCES  = $(SCAN_CELLS) $(SCAN_TOP_MODELS) build/jlte_tile/7_final.v $(HANDOFF_TOP)/jlte_top.v \
                    $(BENCH_FILES)

.SECONDEXPANSION:
$(ACTIVITY)/virus.vcd: $$(ACTIVITY_SOURCES)
	@mkdir -p $(ACTIVITY)
	@printf "%s\n" $(abspath $(ACTIVITY_SOURCES)) > $(ACTIVITY)/sources.f
	$(SIM_4STATE) $(SIM_4STATE_FLAGS) $(SIM_4STATE_ZERO_START) $(SIM_4STATE_VCD) $@ \
	    $(SIM_4STATE_FILES) $(ACTIVITY)/sources.f $(SIM_4STATE_TOP) $(BENCH_TOP) $(call bench_args,virus) \
	    > $(ACTIVITY)/virus.log 2>&1 || { tail -n 20 $(ACTIVITY)/virus.log; exit 1; }
	@last=$$(grep -v -e '^$$' $(ACTIVITY)/virus.log | tail -n 1); \
	if [ "$$last" != "BENCH PASS" ]; then tail -n 20 $(ACTIVITY)/virus.log; rm -f $@; exit 1; fi
	@grep '^FIGURE virus_' $(ACTIVITY)/virus.log

virus_figure = $$(awk '$$1 == "FIGURE" && $$2 == "$(1)" { print $$3 }' $(ACTIVITY)/virus.log)

HANDOFF_FILES += $(HANDOFF_TOP)/jlte_top_virus.saif $(HANDOFF_TILE)/jlte_tile_virus.saif

$(HANDOFF_TOP)/jlte_top_virus.saif $(HANDOFF_TILE)/jlte_tile_virus.saif &: $(ACTIVITY)/virus.vcd scripts/vcd_to_saif.py
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_TILE)
	python3 scripts/vcd_to_saif.py $< \
	    --from-ns $(call virus_figure,virus_start_ns) --to-ns $(call virus_figure,virus_end_ns) \
	    --scope tb_jlte.dut $(HANDOFF_TOP)/jlte_top_virus.saif \
	    --scope tb_jlte.dut.u_tile0 $(HANDOFF_TILE)/jlte_tile_virus.saif

# ==============================================================================
# IR maps
# ==============================================================================
# The maps of both rails are drawn from the sign-off runs' voltage tables by
# make ir-maps, whose pictures are committed in doc/images.
ir_map_file = doc/images/ir_$(subst jlte_,,$(1))_$(if $(filter VDD,$(2)),vdd,vss).png
$(foreach level,jlte_tile jlte_top,$(foreach net,VDD VSS, \
    $(eval $(call handoff_copy,$(HANDOFF)/$(level)/$(level)_ir_$(net).png,$(call ir_map_file,$(level),$(net))))))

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
