# ------------------------------------------------------------------------------
# compact_checks.mk  Own checks of release 2.0's compact top
# ------------------------------------------------------------------------------
# The checks of release 1.1's top, run on the compact layout with release
# 1.1's tile. Reports and logs go to the layout's checks folder.
COMPACT_CHECKS    := $(COMPACT_TOP)/checks
COMPACT_SCAN      := build/scan_compact
COMPACT_SIGNOFF    = $(SIGNOFF_OUT)/jlte_top_compact
COMPACT_TILE_RUN   = $(SIGNOFF_OUT)/jlte_tile_stop
COMPACT_LIMITS    := signoff/jlte_top.limits.toml
COMPACT_TILE_LIMITS := signoff/jlte_tile.limits.toml

.PHONY: own-checks-compact own-scan-compact own-top-compact own-ir-compact ir-maps-compact
own-checks-compact: own-scan-compact own-top-compact own-ir-compact check-compact-ports

# ==============================================================================
# Scan shift
# ==============================================================================
# The six flops of release 1.1's forbidden stop are on scan in the compact
# top, so its chains are longer than release 1.1's. The chain tracer holds
# the top's share of all chains to the scan flops of its database.
own-scan-compact:
	$(MAKE) --no-print-directory scan-sim SCAN_BUILD=$(COMPACT_SCAN) \
	    SCAN_TILE_BUILD=$(COMPACT_TILE) SCAN_TOP_BUILD=$(COMPACT_TOP)

# ==============================================================================
# Cells, clocks, flat timing, floorplan and SRAM vias
# ==============================================================================
# Release 2.0 holds flat timing to 15 ps of setup slack at SS and 3 ps of
# hold slack at SS and FF, rather than to 0. The via count reads the routed
# database unless COMPACT_BAR_DB names an earlier stage's.
COMPACT_SETUP_BOUND_PS := 15
COMPACT_HOLD_BOUND_PS  := 3
COMPACT_BAR_DB         ?= $(COMPACT_TOP)/7_final.odb

own-top-compact:
	$(MAKE) -k $(COMPACT_CHECKS)/cells.ok $(COMPACT_CHECKS)/top_clock.ok $(COMPACT_CHECKS)/flat_timing.ok \
	    $(COMPACT_CHECKS)/top_floorplan.ok $(COMPACT_CHECKS)/sram_bar_vias.ok

# A call of make with BUILD set to the compact folder names the same files
# in the Makefile's and mk/top.mk's check rules, so these rules stay out of
# such a call.
ifeq ($(filter $(COMPACT_TOP),$(BUILD)),)
$(COMPACT_CHECKS)/cells.ok: $(COMPACT_TOP)/7_final.odb scripts/report_cells.tcl flow/common/kit.tcl
	@mkdir -p $(dir $@)
	CHECK_DB=$< KIT_LIBS="$(COMPACT_SLOW)" KIT_DONT_USE="$(DONT_USE_KIT)" \
	    $(PNR_RUN) scripts/report_cells.tcl 2>&1 | tee $(dir $@)cells.log
	@touch $@

$(COMPACT_CHECKS)/top_clock.ok: $(COMPACT_TOP)/7_final.odb scripts/top_clock_report.tcl FORCE
	@mkdir -p $(dir $@)
	CHECK_DB=$< CHECK_REPORT=$(dir $@)7_final.clock.rpt FLOW_BLOCK=jlte_top TILE_VIEWS=$(COMPACT_TILE)/views \
	KIT_LIBS="$(COMPACT_SLOW)" KIT_LIBS_FAST="$(COMPACT_FAST)" KIT_DONT_USE="$(DONT_USE_KIT)" \
	    $(PNR_RUN) scripts/top_clock_report.tcl 2>&1 | tee $(dir $@)top_clock.log
	@touch $@

$(COMPACT_CHECKS)/flat_timing.ok: $(COMPACT_TOP)/7_final.odb $(COMPACT_TILE)/7_final.odb scripts/flat_timing.tcl
	@mkdir -p $(dir $@)
	FLAT_TOP_NETLIST=$(COMPACT_TOP)/7_final.v FLAT_TOP_SPEF=$(COMPACT_TOP)/7_final.spef \
	FLAT_TILE_NETLIST=$(COMPACT_TILE)/7_final.v FLAT_TILE_SPEF=$(COMPACT_TILE)/7_final.spef \
	FLAT_SETUP_BOUND_PS=$(COMPACT_SETUP_BOUND_PS) FLAT_HOLD_BOUND_PS=$(COMPACT_HOLD_BOUND_PS) \
	FLAT_REPORT=$(dir $@)flat_timing.rpt KIT_LEFS="$(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef" \
	KIT_LIBS="$(call kit_libs,SS) $(SRAM_LIB)" KIT_LIBS_FAST="$(call kit_libs,FF) $(SRAM_LIB)" \
	    $(PNR_RUN) scripts/flat_timing.tcl 2>&1 | tee $(dir $@)flat_timing.log
	@touch $@

# Tiles, channels, spine, SRAMs, straps, layers, pins and attach
# stages of the placed compact top
$(COMPACT_CHECKS)/top_floorplan.ok: $(COMPACT_TOP)/3_place.odb scripts/check_top_floorplan.tcl \
                                    flow/common/kit.tcl flow/common/scan.tcl \
                                    $(wildcard flow/jlte_top/*.tcl flow/jlte_top_compact/*.tcl)
	@mkdir -p $(dir $@)
	CHECK_DB=$< CHECK_COMPACT=1 TILE_VIEWS=$(COMPACT_TILE)/views \
	KIT_LIBS="$(COMPACT_SLOW)" KIT_DONT_USE="$(DONT_USE_KIT)" \
	    $(PNR_RUN) scripts/check_top_floorplan.tcl 2>&1 | tee $(dir $@)top_floorplan.log
	@touch $@

# Via cuts on each SRAM supply bar
$(COMPACT_CHECKS)/sram_bar_vias.ok: $(COMPACT_BAR_DB) scripts/sram_bar_vias.tcl
	@mkdir -p $(dir $@)
	CHECK_DB=$< TILE_VIEWS=$(COMPACT_TILE)/views \
	    $(PNR_RUN) scripts/sram_bar_vias.tcl 2>&1 | tee $(dir $@)sram_bar_vias.log
	@touch $@
endif

# ==============================================================================
# IR drop
# ==============================================================================
# Hot spots of the compact top and the sum with release 1.1's tile, as
# make ir-hotspots gives them, with each SRAM's supply pins against the
# hot-spot floor
own-ir-compact:
	@mkdir -p $(COMPACT_CHECKS)
	python3 scripts/ir_hotspots.py $(COMPACT_SIGNOFF) --limits $(COMPACT_LIMITS) \
	    --tile $(COMPACT_TILE_RUN) --tile-limits $(COMPACT_TILE_LIMITS) \
	    --macro fakeram_256x64 --report $(COMPACT_CHECKS)/ir_hotspots.rpt

# Drop maps of release 2.0, for the hand-off
ir-maps-compact:
	$(MAKE) ir-maps IR_MAP_DIR=build/ir_maps_compact IR_MAP_RELEASE="release 2.0" \
	    IR_TILE_RUN=$(COMPACT_TILE_RUN) IR_TOP_RUN=$(COMPACT_SIGNOFF)

# ==============================================================================
# Bad inputs
# ==============================================================================
# Damaged copies of the compact top, made by the scripts in tests/cases. A
# target passes only when its check fails on the copy with exactly the one
# miss that the damage makes; a pass, or a failure for another reason,
# fails it.
.PHONY: bad-scan-compact bad-floorplan-compact bad-vias-compact
COMPACT_BAD       := $(COMPACT_CHECKS)/bad

# $(1) damage script, $(2) database to damage, $(3) damaged copy
define compact_damage
@mkdir -p $(dir $(3))
DAMAGE_DB=$(2) DAMAGE_OUT=$(3) $(PNR_RUN) $(1) > $(basename $(3)).log 2>&1 \
    || { tail -5 $(basename $(3)).log; exit 1; }
@grep '^[a-z_]*: ' $(basename $(3)).log
endef

# $(1) exit status of the check, $(2) its log, $(3) its verdict lines and
# $(4) the expected one, as extended regular expressions
compact_expect = grep -E '$(3)' $(2) || true; \
    if [ $(1) = 0 ]; then echo "$@: the check passed on the bad input"; exit 1; fi; \
    if [ "$$(grep -cE '$(3)' $(2))" != 1 ] || ! grep -qE '$(4)' $(2); then \
        echo "$@: the check did not fail with the expected miss alone, see $(2)"; exit 1; fi; \
    echo "$@: the check fails on the bad input as expected"

# A top scan flop bridged on the newest stage with chains
bad-scan-compact:
	$(MAKE) --no-print-directory SCAN_BUILD=$(COMPACT_SCAN) SCAN_TILE_BUILD=$(COMPACT_TILE) \
	    SCAN_TOP_BUILD=$(COMPACT_TOP) $(COMPACT_SCAN)/tile/chains.txt
	$(call compact_damage,tests/cases/scan_flop_off_chain.tcl,$(COMPACT_TOP)/$(call scan_stage,$(COMPACT_TOP)).odb,$(COMPACT_BAD)/scan_flop_off_chain.odb)
	@status=0; \
	SCAN_DB=$(COMPACT_BAD)/scan_flop_off_chain.odb SCAN_CHAINS=$(COMPACT_BAD)/scan_flop_off_chain.txt \
	SCAN_BLOCKS="jlte_tile=$(COMPACT_SCAN)/tile/chains.txt" \
	    $(PNR_RUN) scripts/scan_chains.tcl > $(COMPACT_BAD)/scan_chains.log 2>&1 || status=$$?; \
	$(call compact_expect,$$status,$(COMPACT_BAD)/scan_chains.log,^scan_chains: ,^scan_chains: jlte_top has [0-9]+ scan flops. the chains pass [0-9]+$$)

# A fabric pin of tile 0 moved into the channel east of it
bad-floorplan-compact:
	$(call compact_damage,tests/cases/fabric_pin_off_tile.tcl,$(COMPACT_TOP)/3_place.odb,$(COMPACT_BAD)/fabric_pin_off_tile.odb)
	@status=0; \
	CHECK_DB=$(COMPACT_BAD)/fabric_pin_off_tile.odb CHECK_COMPACT=1 TILE_VIEWS=$(COMPACT_TILE)/views \
	KIT_LIBS="$(COMPACT_SLOW)" KIT_DONT_USE="$(DONT_USE_KIT)" \
	    $(PNR_RUN) scripts/check_top_floorplan.tcl > $(COMPACT_BAD)/top_floorplan.log 2>&1 || status=$$?; \
	$(call compact_expect,$$status,$(COMPACT_BAD)/top_floorplan.log,^MISS ,^MISS pin fab_req_data\[0\] lies outside the x extent of u_tile0$$)

# One SRAM supply bar without its vias
bad-vias-compact:
	$(call compact_damage,tests/cases/sram_bar_without_vias.tcl,$(COMPACT_BAR_DB),$(COMPACT_BAD)/sram_bar_without_vias.odb)
	@status=0; \
	CHECK_DB=$(COMPACT_BAD)/sram_bar_without_vias.odb TILE_VIEWS=$(COMPACT_TILE)/views \
	    $(PNR_RUN) scripts/sram_bar_vias.tcl > $(COMPACT_BAD)/sram_bar_vias.log 2>&1 || status=$$?; \
	$(call compact_expect,$$status,$(COMPACT_BAD)/sram_bar_vias.log,^MISS ,^MISS u_sram0\.u_ram VDD bar at .* has no via$$)
