# ------------------------------------------------------------------------------
# bench_eco.mk  Testbench runs of release 1.1 on the patched copy
# ------------------------------------------------------------------------------

# ==============================================================================
# Patched bench
# ==============================================================================
# The release 1.1 RTL and bench come from the copy that eco-src makes. They
# run through the targets of bench.mk with the sources, runs and build folder
# given on the command line, so the release 1.0 targets stay as they are.
# Release 1.1 keeps release 1.0's twelve runs: the classify run also holds
# the forbidden stop's cases.
ECO_BENCH_RUNS   = $(BENCH_RUNS)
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

# The classify run on the release 1.0 RTL must pass its classification
# cases and fail at the forbidden stop's first check, the first access to
# RUN_MODE, which release 1.0 does not map.
ECO_RELEASE_LOG  := build/eco/tb_release/classify.log
ECO_FIRST_STOP   := ERROR [0-9]*: read 00024: response 10, expected 00

sim-eco-on-release: eco-src
	@if $(call eco_bench,sim,build/eco/tb_release,$(BENCH_RTL),classify); then \
	    echo "sim-eco-on-release: the classify run passes on the release 1.0 RTL"; exit 1; \
	fi
	@first=$$(grep -m 1 '^ERROR' $(ECO_RELEASE_LOG)); \
	before=$$(sed -n '/^NOTE  [0-9]*: forbidden_stop: /q;p' $(ECO_RELEASE_LOG) | { grep -c '^ERROR' || true; }); \
	grep -q '^NOTE  [0-9]*: forbidden_stop: ' $(ECO_RELEASE_LOG) \
	    || { echo "sim-eco-on-release: the forbidden stop's cases did not start"; exit 1; }; \
	[ "$$before" = 0 ] \
	    || { echo "sim-eco-on-release: $$before errors before the forbidden stop's cases"; exit 1; }; \
	echo "$$first" | grep -q '^$(ECO_FIRST_STOP)$$' \
	    || { echo "sim-eco-on-release: first error is not the forbidden stop's first check: $$first"; exit 1; }; \
	echo "sim-eco-on-release: classification cases pass, first error: $$first"; \
	echo "sim-eco-on-release: $$(grep -c '^ERROR' $(ECO_RELEASE_LOG)) errors in all"
