# -----------------------------------------------------------------------------
# ci.mk  Checks run on every landing
# -----------------------------------------------------------------------------

SIGNOFF       ?= signoff
CI_OUT        := build/signoff

.PHONY: ci ci-signoff ci-model ci-stop ci-compact ci-grade ci-lp

# =============================================================================
# Function: lock, design, bench, coverage and mutants
# =============================================================================
# Each level gets its own output folder, since a run empties its folder.
# The tile is tested where it stands in the top's bench, so its bench runs
# once, at the top.
ci-signoff:
	$(SIGNOFF) run signoff/jlte_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/ci.jlte_top
	$(SIGNOFF) run signoff/jlte_tile.toml --only lock,design -j 8 --out $(CI_OUT)/ci.jlte_tile

# =============================================================================
# Reference model and case files
# =============================================================================
ci-model: cases

# =============================================================================
# Release 1.1
# =============================================================================
# The patched model's unit checks, the patched bench's twelve runs at the
# top and the patched four-state reset check. The ECO configurations'
# mutants run in make signoff only, to keep CI near 20 minutes.
ci-stop: eco-src
	cd $(ECO_SRC)/model && python3 -m unittest -q test_jlte_ref
	$(SIGNOFF) run signoff/jlte_top_stop.toml --only lock,design,bench -j 8 --out $(CI_OUT)/ci.jlte_top_stop
	$(SIGNOFF) run signoff/jlte_tile_stop.toml --only lock,design -j 8 --out $(CI_OUT)/ci.jlte_tile_stop
	$(MAKE) own-4state-stop

# =============================================================================
# Release 2.0
# =============================================================================
# The compact top runs release 1.1's RTL and testbench, which ci-stop tests,
# so CI checks only its configuration and locked files.
ci-compact:
	$(SIGNOFF) run signoff/jlte_top_compact.toml --only lock -j 8 --out $(CI_OUT)/ci.jlte_top_compact

# =============================================================================
# Release 3.0
# =============================================================================
# Both levels of the 1.2 GHz grade run release 1.1's RTL and testbench, so
# CI checks only their configurations and locked files.
ci-grade:
	$(SIGNOFF) run signoff/jlte_tile_1200.toml --only lock -j 8 --out $(CI_OUT)/ci.jlte_tile_1200
	$(SIGNOFF) run signoff/jlte_top_1200.toml --only lock -j 8 --out $(CI_OUT)/ci.jlte_top_1200

# =============================================================================
# Release 2.1
# =============================================================================
# Release 2.1's top runs release 1.1's RTL and testbench too, so CI checks
# only its configuration and locked files.
ci-lp:
	$(SIGNOFF) run signoff/jlte_top_lp.toml --only lock -j 8 --out $(CI_OUT)/ci.jlte_top_lp

# =============================================================================
# Everything CI runs
# =============================================================================
ci: ci-model ci-signoff sim-4state ci-stop ci-compact ci-grade ci-lp
	$(MAKE) BLOCK=jlte_tile ci-flow
	$(MAKE) BLOCK=jlte_tile views
	$(MAKE) early
