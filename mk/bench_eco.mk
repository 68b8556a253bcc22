# ------------------------------------------------------------------------------
# bench_eco.mk  Testbench runs of release 1.1 on the patched copy
# ------------------------------------------------------------------------------

# ==============================================================================
# Patched bench
# ==============================================================================
# The release 1.1 RTL and bench come from the copy that eco-src makes. They
# run through the targets of bench.mk with the sources, runs and build folder
# given on the command line, so the release 1.0 targets stay as they are.
ECO_BENCH_RUNS   = $(BENCH_RUNS) forbidden_stop
ECO_BENCH_RTL    = $(addprefix $(ECO_SRC)/,$(BENCH_RTL))
ECO_BENCH_TB     = $(addprefix $(ECO_SRC)/,$(BENCH_FILES))

# $(1) target of bench.mk, $(2) build folder, $(3) RTL, $(4) runs
eco_bench        = $(MAKE) --no-print-directory $(1) BENCH_BUILD=$(2) BENCH_RTL="$(3)" \
                       BENCH_FILES="$(ECO_BENCH_TB)" BENCH_RUNS="$(4)"

.PHONY: sim-eco sim-eco-4state-all sim-eco-on-release

sim-eco: eco-src
	@$(call eco_bench,sim,build/eco/tb,$(ECO_BENCH_RTL),$(ECO_BENCH_RUNS))

sim-eco-4state-all: eco-src
	@$(call eco_bench,sim-4state-all,build/eco/tb,$(ECO_BENCH_RTL),$(ECO_BENCH_RUNS))

# The new run on the release 1.0 RTL must fail, since that RTL has neither
# RUN_MODE nor MODE.
sim-eco-on-release: eco-src
	@if $(call eco_bench,sim,build/eco/tb_release,$(BENCH_RTL),forbidden_stop); then \
	    echo "sim-eco-on-release: forbidden_stop passes on the release 1.0 RTL"; exit 1; \
	else \
	    grep -m 1 '^ERROR' build/eco/tb_release/forbidden_stop.log; \
	fi
