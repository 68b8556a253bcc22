# -----------------------------------------------------------------------------
# signoff.mk  Full build of every release and its sign-off
# -----------------------------------------------------------------------------

SIGNOFF_OUT   := build/signoff
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=

# Releases 2.0, 2.1 and 3.0 sign off in release runs. A run that renews the
# recorded figures (SIGNOFF_FLAGS=--record) cannot hold the release bars, so
# such a build gives SIGNOFF_RELEASE empty.
SIGNOFF_RELEASE ?= --release

# Release 1.1 layouts, from make eco-tile and make eco-top
STOP_TILE     := build/jlte_tile_stop
STOP_TOP      := build/jlte_top_stop

.PHONY: all signoff check-prereq own-checks own-checks-stop
.PHONY: signoff-tile signoff-top signoff-tile-stop signoff-top-stop signoff-compact signoff-tile-1200 signoff-top-1200

# =============================================================================
# Both levels to GDS and views
# =============================================================================
# The tile comes first: the top reads its views and merges its GDS.
all:
	$(MAKE) BLOCK=jlte_tile gds views
	$(MAKE) BLOCK=jlte_tile picture
	$(MAKE) BLOCK=jlte_top top-gds top-picture
	$(MAKE) top-readme-picture

# =============================================================================
# Commands and Python modules
# =============================================================================
# Every command and every Python script that the build and its checks run,
# each script under the interpreter that make gives it. The scripts that
# KLayout runs need only KLayout. A script that make runs and that is not
# listed here fails the check too.
PREREQ_COMMANDS := $(SYNTH) $(PNR) $(EQUIV) $(firstword $(SIM_4STATE)) signoff verilator yosys \
                   openroad klayout tclsh python3 $(MAP_PYTHON) bc patch timeout
PREREQ_PYTHON   := scripts/ir_hotspots.py scripts/vcd_to_saif.py scripts/drop_ports.py \
                   scripts/layout_digest.py scripts/eco_patch.py scripts/check_prereq.py \
                   scripts/cell_origins.py scripts/power_sources.py scripts/check_port_list.py scripts/vt_share.py \
                   model/gen_cases.py model/test_jlte_ref.py
PREREQ_MAP      := scripts/ir_map.py scripts/eco_picture.py
PREREQ_KLAYOUT  := scripts/stream_gds.py scripts/top_stream_gds.py

check-prereq:
	@missing=0; \
	for command in $(PREREQ_COMMANDS); do \
	    command -v $$command > /dev/null || { echo "check-prereq: command $$command not found"; missing=1; }; \
	done; \
	[ $$missing = 0 ] || exit 1
	@listed=" $(PREREQ_PYTHON) $(PREREQ_MAP) $(PREREQ_KLAYOUT) "; missing=0; \
	for script in $$(grep -ohE '[A-Za-z0-9_./-]+\.py\b' Makefile mk/*.mk tools/* | sort -u); do \
	    case "$$listed" in *" $$script "*) ;; \
	    *) echo "check-prereq: make runs $$script, which mk/signoff.mk does not list"; missing=1;; esac; \
	done; \
	[ $$missing = 0 ] || exit 1
	@python3 scripts/check_prereq.py $(PREREQ_PYTHON)
	@$(MAP_PYTHON) scripts/check_prereq.py $(PREREQ_MAP)

# =============================================================================
# Sign-off command, one whole run at a time
# =============================================================================
# A top's levels check reads its tile's whole run under build/signoff, so
# each tile runs before its top.
signoff_run = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(1)

signoff-tile:
	$(call signoff_run,jlte_tile)

signoff-top:
	$(call signoff_run,jlte_top)

signoff-tile-stop:
	$(call signoff_run,jlte_tile_stop)

signoff-top-stop:
	$(call signoff_run,jlte_top_stop)

# The runs of releases 2.0 and 3.0 are release runs, which also hold the
# release bars.
signoff-compact:
	$(call signoff_run,jlte_top_compact) $(SIGNOFF_RELEASE)

signoff-tile-1200:
	$(call signoff_run,jlte_tile_1200) $(SIGNOFF_RELEASE)

signoff-top-1200:
	$(call signoff_run,jlte_top_1200) $(SIGNOFF_RELEASE)

# =============================================================================
# Own checks of release 1.0
# =============================================================================
# One target a group, so that make -k runs every group after a miss.
OWN_GROUPS    := own-4state own-scan own-tile own-top own-ir
.PHONY: $(OWN_GROUPS)
own-checks: $(OWN_GROUPS)

own-4state:
	$(MAKE) sim-4state

own-scan:
	$(MAKE) scan-sim

own-tile:
	$(MAKE) BLOCK=jlte_tile report-cells report-clock check-floorplan

own-top:
	$(MAKE) -k BLOCK=jlte_top report-cells check-top-floorplan top-clock-report flat-timing

own-ir:
	$(MAKE) -k tile-ir-hotspots top-ir-hotspots

# =============================================================================
# Own checks of release 1.1
# =============================================================================
# The same checks on the ECO layouts and the patched sources. The stage
# rules of the Makefile are never called with an ECO folder as BUILD, since
# they would rebuild its stages from release 1.0's sources.
OWN_STOP_GROUPS := own-4state-stop own-scan-stop own-tile-stop own-top-stop own-ir-stop
.PHONY: $(OWN_STOP_GROUPS)
own-checks-stop: $(OWN_STOP_GROUPS)

# Four-state reset check of the patched top. Its testbench reads STATUS
# and RUN_MODE through the bench's AXI master.
STOP_JSON     := designs/jlte_top_stop.json
STOP_BENCH    := build/tb_stop
STOP_RESET_X   = $(addprefix $(ECO_SRC)/,$(BENCH_MODELS) tb/jlte_axi_master.sv tb/tb_reset_x.sv)
json_files     = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

own-4state-stop: eco-src
	$(MAKE) sim-4state BENCH_JSON=$(STOP_JSON) BENCH_BUILD=$(STOP_BENCH) \
	    RESET_X_SOURCES="$(call json_files,$(STOP_JSON)) $(STOP_RESET_X)"

# The new flops stay off scan, so every chain must keep release 1.0's
# length and inversions.
SCAN_STOP     := build/scan_stop

own-scan-stop:
	@status=0; \
	$(MAKE) --no-print-directory scan-sim SCAN_BUILD=$(SCAN_STOP) \
	    SCAN_TILE_BUILD=$(STOP_TILE) SCAN_TOP_BUILD=$(STOP_TOP) || status=1; \
	$(MAKE) --no-print-directory $(SCAN_BUILD)/tile/chains.txt $(SCAN_BUILD)/top/chains.txt || status=1; \
	for level in tile top; do \
	    if diff <(grep -v '^#' $(SCAN_BUILD)/$$level/chains.txt) <(grep -v '^#' $(SCAN_STOP)/$$level/chains.txt); then \
	        echo "scan-chains-$$level: the ECO chains equal release 1.0's"; \
	    else echo "scan-chains-$$level: the ECO chains differ from release 1.0's"; status=1; fi; \
	done; \
	exit $$status

# Cells, utilization and SLVT share of each ECO layout, and its clock
# report: skew and mean insertion delay at SS, and at the top aclk against
# clk, with the ECO tile's views
own-tile-stop:
	$(MAKE) -k $(STOP_TILE)/checks/cells.ok $(STOP_TILE)/checks/clock.ok

own-top-stop:
	$(MAKE) -k $(STOP_TOP)/checks/cells.ok $(STOP_TOP)/checks/top_clock.ok $(STOP_TOP)/checks/flat_timing.ok

# A call of make with BUILD set to an ECO folder names the same files in
# the Makefile's own check rules, so these rules stay out of such a call.
ifeq ($(filter $(STOP_TILE) $(STOP_TOP),$(BUILD)),)
$(STOP_TILE)/checks/cells.ok: $(STOP_TILE)/7_final.odb scripts/report_cells.tcl flow/common/kit.tcl
	@mkdir -p $(dir $@)
	CHECK_DB=$< KIT_LIBS="$(KIT_LIBS_SS)" KIT_DONT_USE="$(DONT_USE_KIT)" \
	    $(PNR_RUN) scripts/report_cells.tcl 2>&1 | tee $(dir $@)cells.log
	@touch $@

$(STOP_TOP)/checks/cells.ok: $(STOP_TOP)/7_final.odb scripts/report_cells.tcl flow/common/kit.tcl
	@mkdir -p $(dir $@)
	CHECK_DB=$< KIT_LIBS="$(KIT_LIBS_SS) $(SRAM_LIB) $(STOP_TILE)/views/jlte_tile_SS.lib" \
	KIT_DONT_USE="$(DONT_USE_KIT)" \
	    $(PNR_RUN) scripts/report_cells.tcl 2>&1 | tee $(dir $@)cells.log
	@touch $@

$(STOP_TILE)/checks/clock.ok: $(STOP_TILE)/7_final.odb scripts/report_clock.tcl FORCE
	@mkdir -p $(dir $@) $(STOP_TILE)/reports
	CHECK_DB=$< FLOW_BLOCK=jlte_tile KIT_LIBS="$(KIT_LIBS_SS)" KIT_LIBS_FAST="$(KIT_LIBS_FF)" \
	KIT_DONT_USE="$(DONT_USE_KIT)" \
	    $(PNR_RUN) scripts/report_clock.tcl 2>&1 | tee $(dir $@)clock.log
	@touch $@

$(STOP_TOP)/checks/top_clock.ok: $(STOP_TOP)/7_final.odb scripts/top_clock_report.tcl FORCE
	@mkdir -p $(dir $@) $(STOP_TOP)/reports
	CHECK_DB=$< FLOW_BLOCK=jlte_top TILE_VIEWS=$(ECO_TILE)/views \
	KIT_LIBS="$(KIT_LIBS_SS) $(SRAM_LIB) $(ECO_TILE)/views/jlte_tile_SS.lib" \
	KIT_LIBS_FAST="$(KIT_LIBS_FF) $(SRAM_LIB) $(ECO_TILE)/views/jlte_tile_FF.lib" \
	KIT_DONT_USE="$(DONT_USE_KIT)" \
	    $(PNR_RUN) scripts/top_clock_report.tcl 2>&1 | tee $(dir $@)top_clock.log
	@touch $@

# Flat timing of the ECO top with the ECO tile in all eight places
$(STOP_TOP)/checks/flat_timing.ok: $(STOP_TOP)/7_final.odb $(STOP_TILE)/7_final.odb scripts/flat_timing.tcl
	@mkdir -p $(dir $@) $(STOP_TOP)/reports
	FLAT_TOP_NETLIST=$(STOP_TOP)/7_final.v FLAT_TOP_SPEF=$(STOP_TOP)/7_final.spef \
	FLAT_TILE_NETLIST=$(STOP_TILE)/7_final.v FLAT_TILE_SPEF=$(STOP_TILE)/7_final.spef \
	FLAT_REPORT=$(STOP_TOP)/reports/flat_timing.rpt KIT_LEFS="$(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef" \
	KIT_LIBS="$(call kit_libs,SS) $(SRAM_LIB)" KIT_LIBS_FAST="$(call kit_libs,FF) $(SRAM_LIB)" \
	    $(PNR_RUN) scripts/flat_timing.tcl 2>&1 | tee $(dir $@)flat_timing.log
	@touch $@
endif

# IR hot spots of each ECO level, and at the top the sum with the ECO tile
.PHONY: own-ir-tile-stop own-ir-top-stop
own-ir-stop:
	$(MAKE) -k own-ir-tile-stop own-ir-top-stop

own-ir-tile-stop:
	$(MAKE) BLOCK=jlte_tile IR_RUN=$(SIGNOFF_OUT)/jlte_tile_stop \
	    IR_REPORT=$(STOP_TILE)/reports/ir_hotspots.rpt ir-hotspots

own-ir-top-stop:
	$(MAKE) BLOCK=jlte_top IR_RUN=$(SIGNOFF_OUT)/jlte_top_stop IR_TILE_RUN=$(SIGNOFF_OUT)/jlte_tile_stop \
	    IR_REPORT=$(STOP_TOP)/reports/ir_hotspots.rpt ir-hotspots

# Drop maps of the ECO runs, for the hand-off
.PHONY: ir-maps-stop
ir-maps-stop:
	$(MAKE) ir-maps IR_MAP_DIR=build/ir_maps_stop IR_MAP_RELEASE="release 1.1" \
	    IR_TILE_RUN=$(SIGNOFF_OUT)/jlte_tile_stop IR_TOP_RUN=$(SIGNOFF_OUT)/jlte_top_stop

# =============================================================================
# Everything, from a clean checkout
# =============================================================================
# Release 1.0 is built and held to its recorded digests, then the ECO of
# both levels is built on it and held to release 1.1's digests, then the
# compact tops of releases 2.0 and 2.1 on release 1.1's tile and netlist,
# each held to its own digests, and release 3.0's two levels at the 1.2 GHz
# grade, held to theirs. The release 1.0 top, the compact tops and release
# 3.0 are laid out side by side, release 2.1 after release 2.0. Every later step runs even when an earlier
# one fails, so that one call shows all misses; make still exits non-zero
# at the end. A top's levels check reads its tile's whole run, and every run
# empties its folder first, so the tiles' runs go first, one at a time, and
# then the tops' two at a time, each with half the cores. A top's run peaks
# at about 15 GB, so three side by side would come near the machine's 47 GB.
SIGNOFF_TOPS      := signoff-top signoff-top-stop signoff-compact signoff-top-1200 signoff-lp
SIGNOFF_SIDE      ?= 2
SIGNOFF_SIDE_JOBS ?= 7

signoff: check-prereq
	$(MAKE) BLOCK=jlte_tile gds views
	$(MAKE) BLOCK=jlte_tile picture
	$(MAKE) eco-tile
	$(MAKE) -j 4 release-tops compact-top release-3.0 release-2.1
	$(MAKE) top-readme-picture
	$(MAKE) check-release-layouts
	$(MAKE) check-release-1.1-layouts
	$(MAKE) check-release-2.0-layouts
	$(MAKE) check-release-3.0-layouts
	$(MAKE) check-release-2.1-layouts
	status=0; \
	$(MAKE) signoff-tile || status=1; \
	$(MAKE) signoff-tile-stop || status=1; \
	$(MAKE) signoff-tile-1200 || status=1; \
	$(MAKE) -k -j $(SIGNOFF_SIDE) SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS) $(SIGNOFF_TOPS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) -k own-checks-stop || status=1; \
	$(MAKE) -k own-checks-compact || status=1; \
	$(MAKE) -k own-checks-1200 || status=1; \
	$(MAKE) -k own-checks-lp || status=1; \
	$(MAKE) ir-maps || status=1; \
	$(MAKE) ir-maps-stop || status=1; \
	$(MAKE) ir-maps-compact || status=1; \
	$(MAKE) ir-maps-1200 || status=1; \
	$(MAKE) ir-maps-lp || status=1; \
	exit $$status

# The release 1.0 top with its ECO, the compact top, which needs only the
# ECO tile and the patched synthesis, and release 3.0, which needs only the
# patched sources
.PHONY: release-tops compact-top release-3.0 release-2.1
release-tops:
	$(MAKE) BLOCK=jlte_top top-gds top-picture
	$(MAKE) eco-top

compact-top:
	$(MAKE) eco-synth-top
	$(MAKE) compact compact-picture

release-3.0:
	$(MAKE) tile-1200
	$(MAKE) top-1200

# Release 2.1 reads the patched synthesis that compact-top makes, and
# follows it.
release-2.1: compact-top
	$(MAKE) lp-top

# =============================================================================
# Picture of the whole block
# =============================================================================
# The top's DEF is drawn with the tile's abstract and the SRAM's LEF, so the
# tiles show as outlines with their pins.
TOP_PICTURE   := doc/images/jlte_top.png

.PHONY: top-readme-picture
top-readme-picture: $(TOP_PICTURE)

$(TOP_PICTURE): build/jlte_top/7_final.odb scripts/layout_image.tcl
	@mkdir -p $(dir $@)
	IMAGE_DEF=build/jlte_top/7_final.def IMAGE_PNG=$@ IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	KIT_LEFS="$(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef build/jlte_tile/views/jlte_tile.lef" \
	    openroad -no_init -no_splash -exit scripts/layout_image.tcl 2>&1 | tail -3
