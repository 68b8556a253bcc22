# ------------------------------------------------------------------------------
# bench.mk  Testbench runs in Verilator and the four-state simulator
# ------------------------------------------------------------------------------

ifndef SIM_4STATE
include tools/sim.mk
endif

VERILATOR       ?= verilator
BENCH_THREADS   ?= 4
BENCH_PERIOD_NS ?= 0.943
BENCH_BUILD     := build/tb
BENCH_TOP       := tb_jlte
BENCH_JSON      := designs/jlte_top.json

# ==============================================================================
# Sources
# ==============================================================================
# The design's files come from its design description when it exists.
BENCH_RTL       ?= $(if $(wildcard $(BENCH_JSON)), \
                     $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BENCH_JSON)), \
                     rtl/jlte_pkg.sv rtl/jlte_top_pkg.sv \
                     $(filter-out rtl/jlte_pkg.sv rtl/jlte_top_pkg.sv,$(sort $(wildcard rtl/*.sv))))
BENCH_MODELS    := $(sort $(wildcard tb/models/*.sv))
BENCH_FILES     := tb/jlte_fabric_model.sv tb/jlte_axi_master.sv tb/jlte_tap_driver.sv \
                   tb/jlte_scoreboard.sv tb/tb_jlte.sv
BENCH_SOURCES    = $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
RESET_X_SOURCES  = $(BENCH_RTL) $(BENCH_MODELS) tb/tb_reset_x.sv

# Kit cells that the RTL instantiates (clock mux, buffers) come from the
# platform's functional models, as library files.
KIT_CELL_DIR    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS := $(foreach group,AO INVBUF SIMPLE,-v $(KIT_CELL_DIR)/asap7sc7p5t_$(group)_RVT_TT_201020.v)

# ==============================================================================
# Runs
# ==============================================================================
# Every run gets the clock period last, as sign-off adds it.
BENCH_RUNS      := classify throughput virus ordering histogram stale \
                   reset_core reset_axi reset_all mbist mbist_fail program
BENCH_ARGS_mbist_fail := +sram_stuck_bank=2 +sram_stuck_bit=5
bench_args       = +test=$(1) $(BENCH_ARGS_$(1)) +period_ns=$(BENCH_PERIOD_NS)

# A compiler cache, where one is installed, saves most of a rebuild.
export OBJCACHE ?= $(notdir $(shell command -v ccache 2>/dev/null))

VERILATOR_FLAGS := --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style

define newline


endef

# One run: its log, its wall time and its verdict, which is the last line that
# the bench printed (Verilator's own closing lines start with a dash).
define bench_run
@start=$$(date +%s.%N); \
$(2) $(call bench_args,$(1)) > $(3)/$(1).log 2>&1 || true; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
last=$$(grep -v -e '^- ' -e '^$$' $(3)/$(1).log | tail -n 1); \
if [ "$$last" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; echo $(1) >> $(3)/failed; fi; \
printf "%-10s %-12s %-4s %6.2f s\n" "$(4)" $(1) $$verdict $$seconds
endef

.PHONY: sim sim-build sim-4state sim-4state-all

sim-build: $(BENCH_BUILD)/obj/V$(BENCH_TOP)

# The model is built again when its sources' list, content or options
# change, so that a build folder that another set of sources used is never
# run stale.
$(BENCH_BUILD)/stamps/sources: FORCE
	@$(STAMP) $@ $(BENCH_SOURCES) -- "$(BENCH_SOURCES)" "$(KIT_CELL_MODELS)" "$(VERILATOR_FLAGS)" "$(BENCH_TOP)"

$(BENCH_BUILD)/obj/V$(BENCH_TOP): $(BENCH_SOURCES) $(BENCH_BUILD)/stamps/sources
	@mkdir -p $(BENCH_BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD)/obj \
	    $(BENCH_SOURCES) $(KIT_CELL_MODELS) > $(BENCH_BUILD)/verilate.log 2>&1 || { tail -n 30 $(BENCH_BUILD)/verilate.log; exit 1; }

sim: sim-build
	@rm -f $(BENCH_BUILD)/failed
	@date +%s.%N > $(BENCH_BUILD)/start
	$(foreach run,$(BENCH_RUNS),$(call bench_run,$(run),$(BENCH_BUILD)/obj/V$(BENCH_TOP),$(BENCH_BUILD),sim)$(newline))
	@printf "sim        total        %6.2f s\n" $$(echo "$$(date +%s.%N) - $$(cat $(BENCH_BUILD)/start)" | bc)
	@if [ -f $(BENCH_BUILD)/failed ]; then echo "sim: failed: $$(cat $(BENCH_BUILD)/failed | tr '\n' ' ')"; exit 1; fi

# ==============================================================================
# Four-state runs
# ==============================================================================
BENCH_4STATE    := $(BENCH_BUILD)/4state

# The reset check runs from an unknown start, from the directed start of a
# held divider with AXI handshake outputs high (the rest unknown, or random
# with seed 1), and from random starts. A run is named by its start and seed.
# Seeds 159 and 200 draw starts in which the divider would hold at once with
# handshake outputs high.
RESET_X_SEEDS   := 1 2 3 4 5 6 7 8 159 200
RESET_X_RUNS    := unknown directed directed-1 $(addprefix random-,$(RESET_X_SEEDS))
reset_x_seed     = $(word 2,$(subst -, ,$(1)))
reset_x_args     = +start=$(firstword $(subst -, ,$(1))) \
                   $(if $(call reset_x_seed,$(1)),$(call sim_4state_random_start,$(call reset_x_seed,$(1)),jlte_top))

define reset_x_run
@$(SIM_4STATE) $(SIM_4STATE_FLAGS) $(SIM_4STATE_FILES) $(BENCH_4STATE)/reset_x.f $(KIT_CELL_MODELS) \
    $(SIM_4STATE_TOP) tb_reset_x $(call reset_x_args,$(1)) +period_ns=$(BENCH_PERIOD_NS) \
    > $(BENCH_4STATE)/reset_x_$(1).log 2>&1 || true; \
if grep -q "^RESET X CHECK PASS" $(BENCH_4STATE)/reset_x_$(1).log; then verdict=pass; \
else verdict=FAIL; echo $(1) >> $(BENCH_4STATE)/reset_x_failed; fi; \
printf "%-10s %-12s %-4s %s\n" sim-4state $(1) $$verdict "$$(grep -v '^$$$$' $(BENCH_4STATE)/reset_x_$(1).log | tail -n 1)"
endef

sim-4state:
	@mkdir -p $(BENCH_4STATE)
	@rm -f $(BENCH_4STATE)/reset_x_failed
	@printf "%s\n" $(RESET_X_SOURCES) > $(BENCH_4STATE)/reset_x.f
	$(foreach run,$(RESET_X_RUNS),$(call reset_x_run,$(run))$(newline))
	@if [ -f $(BENCH_4STATE)/reset_x_failed ]; then \
	    echo "sim-4state: failed: $$(cat $(BENCH_4STATE)/reset_x_failed | tr '\n' ' ')"; exit 1; fi

sim-4state-all:
	@mkdir -p $(BENCH_4STATE)
	@rm -f $(BENCH_4STATE)/failed
	@printf "%s\n" $(BENCH_SOURCES) > $(BENCH_4STATE)/bench.f
	$(foreach run,$(BENCH_RUNS),$(call bench_run,$(run),$(SIM_4STATE) $(SIM_4STATE_FLAGS) $(SIM_4STATE_FILES) $(BENCH_4STATE)/bench.f $(KIT_CELL_MODELS) $(SIM_4STATE_TOP) $(BENCH_TOP),$(BENCH_4STATE),sim-4state-all)$(newline))
	@if [ -f $(BENCH_4STATE)/failed ]; then echo "sim-4state-all: failed: $$(cat $(BENCH_4STATE)/failed | tr '\n' ' ')"; exit 1; fi
