# ------------------------------------------------------------------------------
# eco.mk  Release 1.1 patch set and its functional ECO
# ------------------------------------------------------------------------------

# ==============================================================================
# Patched sources
# ==============================================================================
# Release 1.0's sources stay as they are. The patch set of the ECO is applied
# to a copy of rtl/, tb/, model/ and tests/ under build/, which the ECO's
# synthesis, benches and sign-off read. The copy is made again when a source
# or a patch changes its content.
ECO_NAME        := stop_on_forbidden
ECO_DIR         := eco/$(ECO_NAME)
ECO_SRC         := build/eco/$(ECO_NAME)
ECO_PATCHES     := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_TREES       := rtl tb model tests
ECO_TREE_FILES   = $(shell find $(ECO_TREES) -type f | sort)
STAMPS_ECO      := build/eco/stamps

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

$(STAMPS_ECO)/src: FORCE
	@$(STAMP) $@ $(ECO_TREE_FILES) $(ECO_PATCHES) --

$(ECO_SRC)/applied: $(STAMPS_ECO)/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch \
	        || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	printf '%s\n' $(ECO_PATCHES) > $@

# ==============================================================================
# Patched synthesis
# ==============================================================================
# Each level's patched RTL is synthesized with the release's own script and
# settings into a folder of its own. The file list is the level's with the
# patched copy in place of rtl/.
ECO_TILE        := build/jlte_tile_stop
ECO_TOP         := build/jlte_top_stop
eco_rtl          = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(shell python3 -c \
                   'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))
eco_sdc          = $(filter-out constraints/$(1)_views.sdc,$(sort $(wildcard constraints/$(1)_*.sdc) constraints/margins.sdc)) \
                   constraints/grade.tcl $(GRADE_FILE)

# $(1) level, $(2) ECO folder, $(3) libraries after the cells', $(4) black boxes
define eco_synth
$(2)/stamps/synth: $(ECO_SRC)/applied FORCE
	@$$(STAMP) $$@ $$(call eco_rtl,$(1)) $$(call eco_sdc,$(1)) tools/synth.tcl tools/tools.mk -- \
	    "$$(KIT_LIBS_SYN) $(3)" "$$(KIT_LEFS)" "$$(DONT_USE_SYN)" "$(4)" "$(1)"

$(2)/1_synth.v: $(2)/stamps/synth
	@mkdir -p $(2)/reports $(2)/logs
	rm -rf $(2)/1_synth.stages
	SYNTH_TOP=$(1) SYNTH_FILES="$$(call eco_rtl,$(1))" SYNTH_PARAMETERS= $(if $(4),SYNTH_BLACKBOXES="$(4)") \
	SYNTH_SDC=constraints/$(1)_func.sdc SYNTH_STAGES=$(2)/1_synth.stages SYNTH_NETLIST=$$@ \
	SYNTH_REPORTS=$(2)/reports SYNTH_THREADS=$$(SYNTH_THREADS) \
	KIT_LIBS="$$(KIT_LIBS_SYN) $(3)" KIT_DONT_USE="$$(DONT_USE_SYN)" \
	    $$(SYNTH_RUN) 2>&1 | tee $(2)/logs/1_synth.log
	scripts/check_log.sh $(2)/logs/1_synth.log $$(SYNTH_LOG_FAULTS)
endef

# The views of the ECO tile are written by a call of make with BUILD set to
# the ECO folder, in which the release's stage rules name the same files, so
# the ECO's rules stay out of such a call.
ifeq ($(filter $(ECO_TILE) $(ECO_TOP),$(BUILD)),)
$(eval $(call eco_synth,jlte_tile,$(ECO_TILE),,))
$(eval $(call eco_synth,jlte_top,$(ECO_TOP),$$(SRAM_LIB),jlte_tile))

.PHONY: eco-synth-tile eco-synth-top
eco-synth-tile: $(ECO_TILE)/1_synth.v
eco-synth-top: $(ECO_TOP)/1_synth.v

# ==============================================================================
# Functional patch
# ==============================================================================
# The patch script compares the release's and the patched synthesized
# netlists and lists the cells to add, the pins to rewire and the cells that
# become dead in the routed release netlist. The dead cells are kept in
# eco/ as well, since the frozen check of sign-off excepts them.
ECO_KIT_LIBS     = $(call kit_libs,SS)
ECO_TOP_LEFS     = $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef build/jlte_tile/views/jlte_tile.lef

# $(1) level, $(2) ECO folder, $(3) LEFs
define eco_patch
$(2)/stamps/patch: $(2)/1_synth.v FORCE
	@$$(STAMP) $$@ build/$(1)/1_synth.v $(2)/1_synth.v build/$(1)/6_route.v scripts/eco_patch.py $(3) --

$(2)/eco_patch.tcl $(2)/eco_removed.txt &: $(2)/stamps/patch
	@mkdir -p $(2)/logs
	python3 scripts/eco_patch.py --old build/$(1)/1_synth.v --new $(2)/1_synth.v \
	    --routed build/$(1)/6_route.v --lef $(3) --lib $$(ECO_KIT_LIBS) \
	    --tcl $(2)/eco_patch.tcl --removed $(2)/eco_removed.txt 2>&1 | tee $(2)/logs/eco_patch.log
	{ echo "# Cells of the routed release netlist removed by the ECO, written by scripts/eco_patch.py"; \
	  cat $(2)/eco_removed.txt; } > $(ECO_DIR)/$(1)_removed.txt
endef

$(eval $(call eco_patch,jlte_tile,$(ECO_TILE),$$(KIT_LEFS)))
$(eval $(call eco_patch,jlte_top,$(ECO_TOP),$$(ECO_TOP_LEFS)))

# ==============================================================================
# ECO and final stage
# ==============================================================================
# The ECO starts from the level's routed release database and saves its own
# 6_route in the ECO folder, on which the level's own final stage runs.

# Repair steps with the router's own options, sourced by the ECO scripts
export FLOW_HOOKS := tools/flow_hooks.tcl

# The ECO belongs to release 1.1, so it takes the default release values
# even in a call of make for a later release.
ECO_TCL          = $(FLOW_HOOKS) flow/common/kit.tcl flow/common/stage.tcl flow/common/report.tcl \
                   $(PLATFORM_DIR)/setRC.tcl constraints/release.tcl constraints/releases/default.toml
ECO_TOP_SLOW     = $(call kit_libs,SS) $(SRAM_LIB) $(ECO_TILE)/views/jlte_tile_SS.lib
ECO_TOP_FAST     = $(call kit_libs,FF) $(SRAM_LIB) $(ECO_TILE)/views/jlte_tile_FF.lib
ECO_ENV_jlte_tile = KIT_LIBS="$(call kit_libs,SS)" KIT_LIBS_FAST="$(call kit_libs,FF)" \
                    KIT_DONT_USE="$(DONT_USE_KIT)" FLOW_BLOCK=jlte_tile
ECO_ENV_jlte_top  = KIT_LIBS="$(ECO_TOP_SLOW)" KIT_LIBS_FAST="$(ECO_TOP_FAST)" \
                    KIT_DONT_USE="$(DONT_USE_KIT)" FLOW_BLOCK=jlte_top TILE_VIEWS=$(ECO_TILE)/views

# $(1) level, $(2) ECO folder, $(3) further inputs
define eco_layout
$(2)/stamps/eco: $(2)/eco_patch.tcl FORCE
	@$$(STAMP) $$@ $(2)/eco_patch.tcl build/$(1)/6_route.odb flow/common/eco.tcl flow/$(1)/setup.tcl \
	    $$(ECO_TCL) $$(call eco_sdc,$(1)) $(3) -- "$$(ECO_ENV_$(1))"

$(2)/6_route.odb: $(2)/stamps/eco
	@mkdir -p $(2)/reports $(2)/logs
	$$(ECO_ENV_$(1)) FLOW_BUILD=$(2) ECO_RELEASE=build/$(1) ECO_PATCH=$(2)/eco_patch.tcl JLTE_RELEASE= \
	    $$(PNR_RUN) flow/common/eco.tcl 2>&1 | tee $(2)/logs/6_eco.log

$(2)/stamps/final: $(2)/6_route.odb FORCE
	@$$(STAMP) $$@ $(2)/6_route.odb flow/$(1)/final.tcl flow/$(1)/setup.tcl \
	    $$(ECO_TCL) $$(call eco_sdc,$(1)) $(3) -- "$$(ECO_ENV_$(1))"

$(2)/7_final.odb: $(2)/stamps/final
	$$(ECO_ENV_$(1)) FLOW_BUILD=$(2) JLTE_RELEASE= $$(PNR_RUN) flow/$(1)/final.tcl 2>&1 | tee $(2)/logs/7_final.log
endef

$(eval $(call eco_layout,jlte_tile,$(ECO_TILE),))
$(eval $(call eco_layout,jlte_top,$(ECO_TOP),$$(ECO_TILE)/views/jlte_tile.lef $$(ECO_TOP_SLOW) $$(ECO_TOP_FAST)))

# ==============================================================================
# GDS and views
# ==============================================================================
# Streamed as the release streams its levels, the top with the ECO tile's
# GDS and abstract. The tile's views are written by the release's own rules
# in the ECO folder.
$(ECO_TILE)/jlte_tile.gds: $(ECO_TILE)/7_final.odb scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py \
	    -rd source=$(ECO_TILE)/7_final.def -rd gds=$@ -rd top=jlte_tile \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" 2>&1 | tee $(ECO_TILE)/logs/7_gds.log

$(ECO_TOP)/7_final.gds: $(ECO_TOP)/7_final.odb $(ECO_TILE)/jlte_tile.gds scripts/top_stream_gds.py
	klayout -zz -r scripts/top_stream_gds.py \
	    -rd source=$(ECO_TOP)/7_final.def -rd gds=$@ -rd top=jlte_top \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(ECO_TILE)/views/jlte_tile.lef" \
	    -rd cells="$(KIT_GDS)" -rd blocks=$(ECO_TILE)/jlte_tile.gds \
	    -rd black_boxes=fakeram_256x64 2>&1 | tee $(ECO_TOP)/logs/7_gds.log
endif

# ==============================================================================
# Both levels
# ==============================================================================
# Each level's release layout is brought up to date first, since the ECO
# starts from it. The top's ECO reads the ECO tile's views.
.PHONY: eco-tile eco-top eco-tile-views
eco-tile:
	$(MAKE) BLOCK=jlte_tile route
	$(MAKE) $(ECO_TILE)/jlte_tile.gds
	$(MAKE) eco-tile-views

eco-tile-views:
	$(MAKE) BLOCK=jlte_tile BUILD=$(ECO_TILE) views

eco-top: eco-tile
	$(MAKE) BLOCK=jlte_top route
	$(MAKE) $(ECO_TOP)/7_final.gds

# ==============================================================================
# Pictures of the ECO
# ==============================================================================
# Where each level's ECO placed its cells, drawn from the release and ECO
# DEFs into doc/images by the system Python, which carries the imaging
# library. Run after make eco-top; the pictures are committed. The rules
# read the final DEFs, which no rule names, so that drawing never starts a
# stage of either release.
ECO_PICTURES    := doc/images/eco_tile.png doc/images/eco_top.png

.PHONY: eco-pictures
eco-pictures: $(ECO_PICTURES)

doc/images/eco_tile.png: $(ECO_TILE)/7_final.def build/jlte_tile/7_final.def scripts/eco_picture.py
	$(MAP_PYTHON) scripts/eco_picture.py --release build/jlte_tile/7_final.def --eco $(ECO_TILE)/7_final.def \
	    --lef $(KIT_LEFS) --png $@ --title "jlte_tile, release 1.1 ECO" --scale 6

doc/images/eco_top.png: $(ECO_TOP)/7_final.def build/jlte_top/7_final.def scripts/eco_picture.py
	$(MAP_PYTHON) scripts/eco_picture.py --release build/jlte_top/7_final.def --eco $(ECO_TOP)/7_final.def \
	    --lef $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(ECO_TILE)/views/jlte_tile.lef \
	    --png $@ --title "jlte_top, release 1.1 ECO" --scale 2
