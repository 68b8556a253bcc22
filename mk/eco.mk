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
# Release stages
# ==============================================================================
# The ECO script sits in each level's flow folder but is no stage of the
# release. It is kept out of the stage stamps, so that adding or changing it
# never redoes a release stage.
override BLOCK_TCL = $(filter-out $(FLOW_DIR)/eco.tcl,$(sort $(wildcard $(FLOW_DIR)/*.tcl)))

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
eco_sdc          = $(filter-out constraints/$(1)_views.sdc,$(sort $(wildcard constraints/$(1)_*.sdc) constraints/margins.sdc))

# $(1) level, $(2) ECO folder, $(3) libraries after the cells', $(4) black boxes
define eco_synth
$(2)/stamps/synth: $(ECO_SRC)/applied FORCE
	@$$(STAMP) $$@ $$(call eco_rtl,$(1)) $$(call eco_sdc,$(1)) tools/synth.tcl tools/tools.mk -- \
	    "$$(KIT_LIBS_SS) $(3)" "$$(KIT_LEFS)" "$$(DONT_USE_SYN)" "$(4)" "$(1)"

$(2)/1_synth.v: $(2)/stamps/synth
	@mkdir -p $(2)/reports $(2)/logs
	rm -rf $(2)/1_synth.stages
	SYNTH_TOP=$(1) SYNTH_FILES="$$(call eco_rtl,$(1))" SYNTH_PARAMETERS= $(if $(4),SYNTH_BLACKBOXES="$(4)") \
	SYNTH_SDC=constraints/$(1)_func.sdc SYNTH_STAGES=$(2)/1_synth.stages SYNTH_NETLIST=$$@ \
	SYNTH_REPORTS=$(2)/reports SYNTH_THREADS=$$(SYNTH_THREADS) \
	KIT_LIBS="$$(KIT_LIBS_SS) $(3)" KIT_DONT_USE="$$(DONT_USE_SYN)" \
	    $$(SYNTH_RUN) 2>&1 | tee $(2)/logs/1_synth.log
endef

$(eval $(call eco_synth,jlte_tile,$(ECO_TILE),,))
$(eval $(call eco_synth,jlte_top,$(ECO_TOP),$$(SRAM_LIB),jlte_tile))

.PHONY: eco-synth-tile eco-synth-top
eco-synth-tile: $(ECO_TILE)/1_synth.v
eco-synth-top: $(ECO_TOP)/1_synth.v
