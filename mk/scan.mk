# ------------------------------------------------------------------------------
# scan.mk  Scan shift simulation of every chain at both levels
# ------------------------------------------------------------------------------

VERILATOR          ?= verilator
YOSYS              ?= yosys
SCAN_BUILD         := build/scan
SCAN_THREADS       := 4
SCAN_SEED          ?= 1
SCAN_TIMEOUT       ?= 600

# ==============================================================================
# Netlists and databases
# ==============================================================================
# Each level is simulated from its newest stage with stitched chains, which
# is 7_final once the level is routed. The chain list is traced from the
# database of that same stage. The top's eight tiles take the tile's
# netlist and chain list.
SCAN_STAGES        := 3_place 4_cts 5_grt 6_route 7_final
scan_stage          = $(lastword $(foreach stage,$(SCAN_STAGES),$(if $(wildcard $(1)/$(stage).odb),$(stage))))

SCAN_TILE_BUILD    ?= build/jlte_tile
SCAN_TILE_STAGE    ?= $(call scan_stage,$(SCAN_TILE_BUILD))
SCAN_TILE_DB       ?= $(SCAN_TILE_BUILD)/$(SCAN_TILE_STAGE).odb
SCAN_TILE_NETLIST  ?= $(SCAN_TILE_BUILD)/$(SCAN_TILE_STAGE).v

SCAN_TOP_BUILD     ?= build/jlte_top
SCAN_TOP_STAGE     ?= $(call scan_stage,$(SCAN_TOP_BUILD))
SCAN_TOP_DB        ?= $(SCAN_TOP_BUILD)/$(SCAN_TOP_STAGE).odb
SCAN_TOP_NETLIST   ?= $(SCAN_TOP_BUILD)/$(SCAN_TOP_STAGE).v

# ==============================================================================
# Cell models
# ==============================================================================
# Models of every cell of the kit's views come from their Liberty functions,
# beside the project's models of the clock gate and the SRAM.
SCAN_CELLS         := $(SCAN_BUILD)/cells/kit_cells.v
SCAN_MODELS        := tb/models/ICGx1_ASAP7_75t_R.sv
SCAN_TOP_MODELS    := $(SCAN_MODELS) tb/models/fakeram_256x64.sv

$(SCAN_BUILD)/stamps/cells: FORCE
	@$(STAMP) $@ scripts/cell_models.tcl -- "$(call kit_libs,SS)" "$(SCAN_MODELS)"

$(SCAN_CELLS): $(SCAN_BUILD)/stamps/cells
	@mkdir -p $(dir $@)
	CELL_LIBS="$(call kit_libs,SS)" CELL_MODELS=$@ CELL_SKIP="$(basename $(notdir $(SCAN_MODELS)))" \
	    $(YOSYS) -q -c scripts/cell_models.tcl

# ==============================================================================
# Chain lists
# ==============================================================================
$(SCAN_BUILD)/%/chains.txt: PNR_THREADS := $(SCAN_THREADS)

# $(1) level, $(2) database, $(3) blocks and their chain lists
define scan_chains
@mkdir -p $(dir $@)
SCAN_DB=$(2) SCAN_CHAINS=$@ SCAN_BLOCKS="$(3)" $(PNR_RUN) scripts/scan_chains.tcl \
    > $(dir $@)chains.log 2>&1 || { tail -n 5 $(dir $@)chains.log; echo "SCAN SHIFT FAIL"; exit 1; }
@grep '^scan_chains:' $(dir $@)chains.log | tail -n 1
endef

$(SCAN_BUILD)/stamps/tile_chains: FORCE
	@$(STAMP) $@ $(SCAN_TILE_DB) scripts/scan_chains.tcl -- \
	    || { echo "scan-sim-tile: no tile database with stitched chains"; echo "SCAN SHIFT FAIL"; exit 1; }

$(SCAN_BUILD)/tile/chains.txt: $(SCAN_BUILD)/stamps/tile_chains
	$(call scan_chains,tile,$(SCAN_TILE_DB),)

$(SCAN_BUILD)/stamps/top_chains: $(SCAN_BUILD)/tile/chains.txt FORCE
	@$(STAMP) $@ $(SCAN_TOP_DB) $(SCAN_BUILD)/tile/chains.txt scripts/scan_chains.tcl -- \
	    || { echo "scan-sim-top: no top database with stitched chains"; echo "SCAN SHIFT FAIL"; exit 1; }

$(SCAN_BUILD)/top/chains.txt: $(SCAN_BUILD)/stamps/top_chains
	$(call scan_chains,top,$(SCAN_TOP_DB),jlte_tile=$(SCAN_BUILD)/tile/chains.txt)

# ==============================================================================
# Simulation builds
# ==============================================================================
# Registers start from random values, so that a chain that does not flush
# shows as wrong bits although the simulator has no unknown state.
SCAN_VERILATOR_FLAGS := --binary --timing -j $(SCAN_THREADS) --timescale 1ns/1ps \
                        -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique
SCAN_TILE_SOURCES   = $(SCAN_CELLS) $(SCAN_MODELS) $(SCAN_TILE_NETLIST) \
                      tb/scan/scan_shift_checker.sv tb/scan/tb_scan_tile.sv
SCAN_TOP_SOURCES    = $(SCAN_CELLS) $(SCAN_TOP_MODELS) $(SCAN_TILE_NETLIST) $(SCAN_BUILD)/top/jlte_top.v \
                      tb/scan/scan_shift_checker.sv tb/scan/tb_scan_top.sv

# $(1) level, $(2) testbench top, $(3) sources
define scan_build
@mkdir -p $(SCAN_BUILD)/$(1)
@start=$$(date +%s.%N); \
$(VERILATOR) $(SCAN_VERILATOR_FLAGS) --top-module $(2) -Mdir $(SCAN_BUILD)/$(1)/obj $(3) \
    > $(SCAN_BUILD)/$(1)/verilate.log 2>&1 \
    || { grep -m 10 '%Error' $(SCAN_BUILD)/$(1)/verilate.log; tail -n 3 $(SCAN_BUILD)/$(1)/verilate.log; \
         echo "scan-sim-$(1): build failed"; echo "SCAN SHIFT FAIL"; exit 1; }; \
printf "scan-sim-$(1): built in %.0f s\n" $$(echo "$$(date +%s.%N) - $$start" | bc)
endef

$(SCAN_BUILD)/stamps/tile_sim: $(SCAN_CELLS) FORCE
	@$(STAMP) $@ $(SCAN_TILE_SOURCES) -- "$(SCAN_VERILATOR_FLAGS)" \
	    || { echo "scan-sim-tile: missing netlist or source"; echo "SCAN SHIFT FAIL"; exit 1; }

$(SCAN_BUILD)/tile/obj/Vtb_scan_tile: $(SCAN_BUILD)/stamps/tile_sim
	$(call scan_build,tile,tb_scan_tile,$(SCAN_TILE_SOURCES))

# Cells without pins (fill and taps) are left out of the top netlist, which
# would otherwise hold 800,000 empty instances.
$(SCAN_BUILD)/stamps/top_netlist: FORCE
	@$(STAMP) $@ $(SCAN_TOP_NETLIST) -- \
	    || { echo "scan-sim-top: missing netlist"; echo "SCAN SHIFT FAIL"; exit 1; }

$(SCAN_BUILD)/top/jlte_top.v: $(SCAN_BUILD)/stamps/top_netlist
	@mkdir -p $(dir $@)
	grep -Ev '^ *[A-Za-z0-9_]+ +[^ ]+ +\(\);$$' $(SCAN_TOP_NETLIST) > $@

$(SCAN_BUILD)/stamps/top_sim: $(SCAN_CELLS) $(SCAN_BUILD)/top/jlte_top.v FORCE
	@$(STAMP) $@ $(SCAN_TOP_SOURCES) -- "$(SCAN_VERILATOR_FLAGS)" \
	    || { echo "scan-sim-top: missing netlist or source"; echo "SCAN SHIFT FAIL"; exit 1; }

$(SCAN_BUILD)/top/obj/Vtb_scan_top: $(SCAN_BUILD)/stamps/top_sim
	$(call scan_build,top,tb_scan_top,$(SCAN_TOP_SOURCES))

# ==============================================================================
# Runs
# ==============================================================================
# The chain list becomes plusargs: per scan_out[c], the scan_in port that
# starts its chain, its length and whether it inverts. Each level runs in
# Verilator from random register values and in the four-state simulator
# from unknown ones, where an unknown bit after the flush fails. The
# verdict of a run is the last line that the testbench printed.
scan_args = $$(awk '!/^\#/ && NF == 5 { count++; start = $$2; gsub(/[^0-9]/, "", start); \
    printf "+start_%d=%d +length_%d=%d +inverting_%d=%d ", $$1, start, $$1, $$4, $$1, $$5 % 2 } \
    END { printf "+chains=%d", count }' $(1))

# $(1) level, $(2) run name, $(3) command
define scan_run
@log=$(SCAN_BUILD)/$(1)/$(2).log; \
echo "scan-sim-$(1): $(2)"; \
start=$$(date +%s.%N); \
timeout $(SCAN_TIMEOUT) $(3) > $$log 2>&1 || true; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
grep -v -e '^- ' $$log | sed -n '/^chain /,$$p' | sed '$$d'; \
printf "scan-sim-$(1): $(2) ran in %.1f s, %s\n" $$seconds "$$(grep -v -e '^- ' -e '^$$' $$log | tail -n 1)"; \
if [ "$$(grep -v -e '^- ' -e '^$$' $$log | tail -n 1)" != "SCAN SHIFT PASS" ]; then \
    grep -q '^chain ' $$log || tail -n 5 $$log; echo $(2) >> $(SCAN_BUILD)/$(1)/failed; fi
endef

# $(1) level
define scan_verdict
@if [ -f $(SCAN_BUILD)/$(1)/failed ]; then \
    echo "scan-sim-$(1): failed: $$(tr '\n' ' ' < $(SCAN_BUILD)/$(1)/failed)"; echo "SCAN SHIFT FAIL"; exit 1; \
else echo "SCAN SHIFT PASS"; fi
endef

# $(1) level, $(2) testbench top, $(3) sources
define scan_4state_command
$(SIM_4STATE) $(SIM_4STATE_FLAGS) $(SIM_4STATE_FILES) $(SCAN_BUILD)/$(1)/sources.f \
    $(SIM_4STATE_TOP) $(2) $(call scan_args,$(SCAN_BUILD)/$(1)/chains.txt)
endef

.PHONY: scan-sim scan-sim-tile scan-sim-top

scan-sim-tile: $(SCAN_BUILD)/tile/obj/Vtb_scan_tile $(SCAN_BUILD)/tile/chains.txt
	@echo "scan-sim-tile: netlist $(SCAN_TILE_NETLIST), chains of $(SCAN_TILE_DB)"
	@rm -f $(SCAN_BUILD)/tile/failed
	$(call scan_run,tile,two-state,$(SCAN_BUILD)/tile/obj/Vtb_scan_tile \
	    $(call scan_args,$(SCAN_BUILD)/tile/chains.txt) +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED))
	@printf "$(abspath $(SCAN_TILE_SOURCES))\n" | tr ' ' '\n' > $(SCAN_BUILD)/tile/sources.f
	$(call scan_run,tile,four-state,$(call scan_4state_command,tile,tb_scan_tile))
	$(call scan_verdict,tile)

scan-sim-top: $(SCAN_BUILD)/top/obj/Vtb_scan_top $(SCAN_BUILD)/top/chains.txt
	@echo "scan-sim-top: netlist $(SCAN_TOP_NETLIST) with $(SCAN_TILE_NETLIST) in the tiles, chains of $(SCAN_TOP_DB)"
	@if [ "$(SCAN_TOP_STAGE)" != 7_final ]; then \
	    echo "scan-sim-top: the top is not routed, so its newest stage $(SCAN_TOP_STAGE) is simulated"; fi
	@rm -f $(SCAN_BUILD)/top/failed
	$(call scan_run,top,two-state,$(SCAN_BUILD)/top/obj/Vtb_scan_top \
	    $(call scan_args,$(SCAN_BUILD)/top/chains.txt) +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED))
	@printf "$(abspath $(SCAN_TOP_SOURCES))\n" | tr ' ' '\n' > $(SCAN_BUILD)/top/sources.f
	$(call scan_run,top,four-state,$(call scan_4state_command,top,tb_scan_top))
	$(call scan_verdict,top)

# The levels run one after the other, each with at most SCAN_THREADS.
scan-sim:
	@status=0; \
	$(MAKE) --no-print-directory scan-sim-tile || status=1; \
	$(MAKE) --no-print-directory scan-sim-top || status=1; \
	if [ $$status = 0 ]; then echo "SCAN SHIFT PASS"; else echo "SCAN SHIFT FAIL"; fi; \
	exit $$status
