# ------------------------------------------------------------------------------
# Makefile  Flow, checks and views of Jonkoping-LTE
# ------------------------------------------------------------------------------
SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: FORCE
.DEFAULT_GOAL := all

include tools/tools.mk
-include mk/*.mk

# ==============================================================================
# Block and build folder
# ==============================================================================
# BLOCK picks the level. PARAMETERS (NAME=VALUE, for trial synthesis only)
# overrides the top module's parameters, and such runs take a BUILD of their own.
BLOCK         ?= jlte_tile
BUILD         ?= build/$(BLOCK)
PARAMETERS    ?=

DESIGN_JSON   := designs/$(BLOCK).json
RTL_FILES     ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# A block of another speed grade is built from its level's scripts and
# constraints, which read the grade's values from constraints/grades/.
LEVEL         := $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
GRADE_jlte_tile_1200 := 1200
GRADE_jlte_top_1200  := 1200
JLTE_GRADE    := $(or $(GRADE_$(BLOCK)),1060)
GRADE_FILE    := constraints/grades/$(JLTE_GRADE).toml
grade_value    = $(shell sed -n 's/^$(1) *= *\([0-9.]*\).*/\1/p' $(GRADE_FILE))
export JLTE_GRADE

# A release's values are read by the top's settings, from
# constraints/releases/. Releases 1.0 to 3.0 name none and take the
# default file's.
JLTE_RELEASE  ?=
RELEASE_FILES := constraints/release.tcl constraints/releases/default.toml \
                 $(if $(JLTE_RELEASE),constraints/releases/$(JLTE_RELEASE).toml)
LEVEL_RELEASE := $(if $(filter jlte_top,$(LEVEL)),$(RELEASE_FILES))
export JLTE_RELEASE

FUNC_SDC      := constraints/$(LEVEL)_func.sdc
FLOW_DIR      := flow/$(LEVEL)
COMMON_TCL    := $(filter-out flow/common/views.tcl flow/common/abstract.tcl flow/common/eco.tcl,$(sort $(wildcard flow/common/*.tcl)))
BLOCK_TCL     := $(sort $(wildcard $(FLOW_DIR)/*.tcl))
KIT_TCL        = $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# A stage is redone when its own script, the shared scripts, the block's
# settings and helper scripts, the kit's scripts that the stages source, the
# router's hook file where the stage's script sources it, or the constraints
# change, and never for a change in another stage's script. With SLVT
# repair every stage reads the hook file.
STAGE_NAMES   := floorplan place cts grt route final
stage_hooks    = $(if $(or $(KIT_SLVT),$(shell grep -l 'FLOW_HOOKS' $(FLOW_DIR)/$(1).tcl 2>/dev/null)),$(FLOW_HOOKS))
stage_tcl      = $(COMMON_TCL) $(KIT_TCL) $(call stage_hooks,$(1)) $(LEVEL_RELEASE) \
                 $(filter-out $(foreach stage,$(filter-out $(1),$(STAGE_NAMES)),$(FLOW_DIR)/$(stage).tcl),$(BLOCK_TCL))
SDC_FILES     := $(filter-out constraints/$(LEVEL)_views.sdc,$(sort $(wildcard constraints/$(LEVEL)_*.sdc) constraints/margins.sdc)) \
                 constraints/grade.tcl $(GRADE_FILE)

# ==============================================================================
# Kit
# ==============================================================================
# Views of the regular and low threshold cells. A grade with SLVT repair
# adds the SLVT cells to the layout stages, barred but for setup repair;
# synthesis never sees them.
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
KIT_SLVT      := $(if $(filter 1,$(call grade_value,slvt_repair)),*_ASAP7_75t_SL)
KIT_VTS       := R L $(if $(KIT_SLVT),SL)
kit_libs       = $(foreach vt,$(or $(2),$(KIT_VTS)), \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
KIT_LIBS_SS   := $(strip $(call kit_libs,SS))
KIT_LIBS_TT   := $(strip $(call kit_libs,TT))
KIT_LIBS_FF   := $(strip $(call kit_libs,FF))
KIT_LIBS_SYN  := $(strip $(call kit_libs,SS,R L))
KIT_LEFS      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,$(KIT_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Cells barred by the platform, and DFFHQx4, which has no scan twin. Scan and
# clock-gate cells are barred in synthesis only: the layout swaps in the one
# and sizes the other.
DONT_USE_KIT  := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* $(KIT_SLVT)
DONT_USE_SYN  := $(filter-out $(KIT_SLVT),$(DONT_USE_KIT)) SDF* ICG*

export PLATFORM_DIR
export KIT_LEFS
export KIT_SLVT
export FLOW_BLOCK   := $(LEVEL)
export FLOW_BUILD   := $(BUILD)
export FLOW_THREADS := $(PNR_THREADS)

# ==============================================================================
# Stages
# ==============================================================================
STAMP         := scripts/stamp.sh
STAMPS        := $(BUILD)/stamps
REPORTS       := $(BUILD)/reports
LOGS          := $(BUILD)/logs

.PHONY: synth floorplan place cts grt route final gds
synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place:     $(BUILD)/3_place.odb
cts:       $(BUILD)/4_cts.odb
grt:       $(BUILD)/5_grt.odb
route:     $(BUILD)/6_route.odb
final:     $(BUILD)/7_final.odb

$(STAMPS)/synth: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk -- \
	    "$(PARAMETERS)" "$(KIT_LIBS_SYN)" "$(KIT_LEFS)" "$(DONT_USE_SYN)" "$(LEVEL)"

$(BUILD)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(REPORTS) $(LOGS)
	rm -rf $(BUILD)/1_synth.stages
	SYNTH_TOP=$(LEVEL) SYNTH_FILES="$(RTL_FILES)" SYNTH_PARAMETERS="$(PARAMETERS)" \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_STAGES=$(BUILD)/1_synth.stages SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(REPORTS) SYNTH_THREADS=$(SYNTH_THREADS) \
	KIT_LIBS="$(KIT_LIBS_SYN)" KIT_DONT_USE="$(DONT_USE_SYN)" \
	    $(SYNTH_RUN) 2>&1 | tee $(LOGS)/1_synth.log
	scripts/check_log.sh $(LOGS)/1_synth.log $(SYNTH_LOG_FAULTS)

$(STAMPS)/floorplan: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $< $(call stage_tcl,floorplan) $(SDC_FILES) -- \
	    "$(KIT_LIBS_SS)" "$(KIT_LEFS)" "$(DONT_USE_KIT)"

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(REPORTS) $(LOGS)
	KIT_LIBS="$(KIT_LIBS_SS)" KIT_DONT_USE="$(DONT_USE_KIT)" \
	    $(PNR_RUN) $(FLOW_DIR)/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(STAMPS)/place: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(call stage_tcl,place) $(SDC_FILES) -- \
	    "$(KIT_LIBS_SS)" "$(KIT_LEFS)" "$(DONT_USE_KIT)"

$(BUILD)/3_place.odb: $(STAMPS)/place
	@mkdir -p $(REPORTS) $(LOGS)
	KIT_LIBS="$(KIT_LIBS_SS)" KIT_DONT_USE="$(DONT_USE_KIT)" \
	    $(PNR_RUN) $(FLOW_DIR)/place.tcl 2>&1 | tee $(LOGS)/3_place.log

# From the clock tree on, each stage times both corners in one session.
STAGE_ENV      = KIT_LIBS="$(KIT_LIBS_SS)" KIT_LIBS_FAST="$(KIT_LIBS_FF)" KIT_DONT_USE="$(DONT_USE_KIT)"

$(STAMPS)/cts: $(BUILD)/3_place.odb FORCE
	@$(STAMP) $@ $< $(call stage_tcl,cts) $(SDC_FILES) -- \
	    "$(KIT_LIBS_SS)" "$(KIT_LIBS_FF)" "$(KIT_LEFS)" "$(DONT_USE_KIT)"

$(BUILD)/4_cts.odb: $(STAMPS)/cts
	@mkdir -p $(REPORTS) $(LOGS)
	$(STAGE_ENV) $(PNR_RUN) $(FLOW_DIR)/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log

$(STAMPS)/grt: $(BUILD)/4_cts.odb FORCE
	@$(STAMP) $@ $< $(call stage_tcl,grt) $(SDC_FILES) -- \
	    "$(KIT_LIBS_SS)" "$(KIT_LIBS_FF)" "$(KIT_LEFS)" "$(DONT_USE_KIT)"

$(BUILD)/5_grt.odb: $(STAMPS)/grt
	@mkdir -p $(REPORTS) $(LOGS)
	$(STAGE_ENV) $(PNR_RUN) $(FLOW_DIR)/grt.tcl 2>&1 | tee $(LOGS)/5_grt.log

$(STAMPS)/route: $(BUILD)/5_grt.odb FORCE
	@$(STAMP) $@ $< $(call stage_tcl,route) $(SDC_FILES) -- \
	    "$(KIT_LIBS_SS)" "$(KIT_LIBS_FF)" "$(KIT_LEFS)" "$(DONT_USE_KIT)"

$(BUILD)/6_route.odb: $(STAMPS)/route
	@mkdir -p $(REPORTS) $(LOGS)
	$(STAGE_ENV) $(PNR_RUN) $(FLOW_DIR)/route.tcl 2>&1 | tee $(LOGS)/6_route.log

$(STAMPS)/final: $(BUILD)/6_route.odb FORCE
	@$(STAMP) $@ $< $(call stage_tcl,final) $(SDC_FILES) -- \
	    "$(KIT_LIBS_SS)" "$(KIT_LIBS_FF)" "$(KIT_LEFS)" "$(DONT_USE_KIT)"

$(BUILD)/7_final.odb: $(STAMPS)/final
	@mkdir -p $(REPORTS) $(LOGS)
	$(STAGE_ENV) $(PNR_RUN) $(FLOW_DIR)/final.tcl 2>&1 | tee $(LOGS)/7_final.log

# The GDS merge: the final DEF with the cells' layouts, streamed by KLayout
# with the platform's layer map. The top's merge also takes the tiles' GDS,
# so its own target in mk/top.mk serves there.
KIT_GDS       := $(foreach vt,$(KIT_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

ifeq ($(BLOCK),jlte_top)
gds: top-gds
else
gds: $(BUILD)/$(LEVEL).gds

$(BUILD)/$(LEVEL).gds: $(BUILD)/7_final.odb scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py \
	    -rd source=$(BUILD)/7_final.def -rd gds=$@ -rd top=$(LEVEL) \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" 2>&1 | tee $(LOGS)/7_gds.log
endif

# ==============================================================================
# Views
# ==============================================================================
# The abstract and one timing view per corner, each corner in a session of
# its own, from the latest stage database that exists. The views are written
# as that database stands and never rebuild it, so that the top can start on
# a placed tile. A corner's view is written again when its database, its
# scripts, the constraints or the libraries change.
VIEW_STAGES   := 3_place 4_cts 5_grt 6_route 7_final
VIEW_DB        = $(lastword $(wildcard $(foreach stage,$(VIEW_STAGES),$(BUILD)/$(stage).odb)))
VIEWS         := $(BUILD)/views
VIEW_SDC      := constraints/$(LEVEL)_views.sdc
VIEW_CORNERS  := SS TT FF
VIEW_FILES    := $(VIEWS)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(LEVEL)_$(corner).lib)

.PHONY: views
views: $(VIEW_FILES)

$(STAMPS)/views_%: FORCE
	@test -n "$(VIEW_DB)" || { echo "views: no stage database in $(BUILD)"; exit 1; }
	@$(STAMP) $@ $(VIEW_DB) flow/common/views.tcl flow/common/abstract.tcl $(VIEW_SDC) $(SDC_FILES) \
	    $(KIT_LIBS_$*) -- "$(KIT_LEFS)" "$(DONT_USE_KIT)"

# $(1) corner, $(2) 1 where the session also writes the abstract
define write_view
@mkdir -p $(VIEWS) $(LOGS)
rm -f $(VIEWS)/$(LEVEL)_$(1).lib $(if $(filter 1,$(2)),$(VIEWS)/$(LEVEL).lef)
VIEW_DB=$(VIEW_DB) VIEW_SDC=$(VIEW_SDC) VIEW_CORNER=$(1) VIEW_LEF=$(2) \
KIT_LIBS="$(KIT_LIBS_$(1))" KIT_DONT_USE="$(DONT_USE_KIT)" \
    $(PNR_RUN) flow/common/views.tcl 2>&1 | tee $(LOGS)/views_$(1).log
@for view in $(LEVEL)_$(1).lib $(if $(filter 1,$(2)),$(LEVEL).lef); do \
    test -s $(VIEWS)/$$view || { echo "views: $(VIEWS)/$$view not written"; exit 1; }; \
done
endef

$(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL)_SS.lib &: $(STAMPS)/views_SS
	$(call write_view,SS,1)

$(VIEWS)/$(LEVEL)_TT.lib: $(STAMPS)/views_TT
	$(call write_view,TT,0)

$(VIEWS)/$(LEVEL)_FF.lib: $(STAMPS)/views_FF
	$(call write_view,FF,0)

# ==============================================================================
# Layout picture
# ==============================================================================
# Drawn by OpenROAD from the final DEF, since the router draws no pictures.
# The top's picture also needs the tile's abstract and the SRAM's LEF, which
# its own target in mk/signoff.mk reads.
PICTURE       := doc/images/$(BLOCK).png
PICTURE_WIDTH := 800

.PHONY: picture
ifeq ($(BLOCK),jlte_top)
picture: top-readme-picture
else
picture: $(PICTURE)

$(PICTURE): $(BUILD)/7_final.odb scripts/layout_image.tcl
	@mkdir -p $(dir $@)
	IMAGE_DEF=$(BUILD)/7_final.def IMAGE_PNG=$@ IMAGE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit scripts/layout_image.tcl 2>&1 | tail -3
endif

# ==============================================================================
# Flow checks
# ==============================================================================
# The placed block is held to its constraints in each mode, to its supplies
# and macros, to the floorplan and scan targets, and proved equal to the RTL.
CHECKS        := $(BUILD)/checks
MODES_jlte_tile := func shift
MODES_jlte_top  := func shift mbist
SCAN_OUTPUTS  := scan_out

.PHONY: check-flow check-floorplan report-cells equiv ci-flow
check-flow: $(foreach mode,$(MODES_$(LEVEL)),$(CHECKS)/flow_$(mode).ok)
check-floorplan: $(CHECKS)/floorplan.ok
report-cells: $(CHECKS)/cells.ok
equiv: $(CHECKS)/equiv.ok

$(CHECKS)/flow_%.ok: $(BUILD)/3_place.odb scripts/check_flow.tcl $(COMMON_TCL) tools/log_faults.txt $(SDC_FILES)
	@mkdir -p $(CHECKS)
	CHECK_DB=$< CHECK_SDC=constraints/$(LEVEL)_$*.sdc KIT_LIBS="$(KIT_LIBS_SS)" KIT_DONT_USE="$(DONT_USE_KIT)" \
	    $(PNR_RUN) scripts/check_flow.tcl > $(CHECKS)/flow_$*.log 2>&1 \
	    || { tail -20 $(CHECKS)/flow_$*.log; exit 1; }
	scripts/check_log.sh $(CHECKS)/flow_$*.log tools/log_faults.txt
	@touch $@

$(CHECKS)/floorplan.ok: $(BUILD)/3_place.odb scripts/check_floorplan.tcl $(COMMON_TCL) $(BLOCK_TCL) \
                        flow/jlte_tile/pin_order.tcl
	@mkdir -p $(CHECKS)
	CHECK_DB=$< KIT_LIBS="$(KIT_LIBS_SS)" KIT_DONT_USE="$(DONT_USE_KIT)" \
	    $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS)/floorplan.log
	@touch $@

$(CHECKS)/cells.ok: $(BUILD)/3_place.odb scripts/report_cells.tcl flow/common/kit.tcl
	@mkdir -p $(CHECKS)
	CHECK_DB=$< KIT_LIBS="$(KIT_LIBS_SS)" KIT_DONT_USE="$(DONT_USE_KIT)" \
	    $(PNR_RUN) scripts/report_cells.tcl 2>&1 | tee $(CHECKS)/cells.log
	@touch $@

$(CHECKS)/equiv.ok: $(BUILD)/3_place.odb $(STAMPS)/synth tools/equiv.sh scripts/drop_ports.py
	@mkdir -p $(CHECKS)
	EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIV_RUN) $(BUILD)/equiv $(LEVEL) $(BUILD)/3_place.v \
	    $(BUILD)/1_synth.stages "$(KIT_LIBS_SS)" "$(RTL_FILES)" "$(PARAMETERS)" \
	    "$(CLOCKS_$(LEVEL))" "$(SCAN_OUTPUTS)" 2>&1 | tee $(CHECKS)/equiv.log
	@touch $@

.PHONY: report-clock
report-clock: $(CHECKS)/clock.ok

# Clock report of the latest stage with a tree.
CLOCK_DB       = $(lastword $(wildcard $(foreach stage,$(filter-out 3_place,$(VIEW_STAGES)),$(BUILD)/$(stage).odb)))

$(CHECKS)/clock.ok: FORCE
	@test -n "$(CLOCK_DB)" || { echo "report-clock: no stage with a clock tree in $(BUILD)"; exit 1; }
	@mkdir -p $(CHECKS) $(REPORTS)
	CHECK_DB=$(CLOCK_DB) $(STAGE_ENV) $(PNR_RUN) scripts/report_clock.tcl 2>&1 | tee $(CHECKS)/clock.log
	@touch $@

CLOCKS_jlte_tile := clk
CLOCKS_jlte_top  := clk tck

ci-flow: check-flow check-floorplan report-cells equiv

# ==============================================================================
# Early sign-off
# ==============================================================================
# The constraints and taps of each level before routing: the tile on its
# placed DEF, the top on its synthesized netlist. One run at a time.
.PHONY: early early-tile early-top
early: early-tile early-top

early-tile:
	$(MAKE) BLOCK=jlte_tile place
	signoff run signoff/jlte_tile.toml --early build/jlte_tile/3_place.def \
	    --out build/signoff/jlte_tile.early

early-top:
	$(MAKE) BLOCK=jlte_top synth
	signoff run signoff/jlte_top.toml --early build/jlte_top/1_synth.v \
	    --out build/signoff/jlte_top.early
