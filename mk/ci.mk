# -----------------------------------------------------------------------------
# ci.mk  Checks run on every landing
# -----------------------------------------------------------------------------

SIGNOFF       ?= signoff
CI_OUT        := build/signoff

.PHONY: ci ci-signoff ci-model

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
# Everything CI runs
# =============================================================================
ci: ci-model ci-signoff sim-4state
	$(MAKE) BLOCK=jlte_tile ci-flow
	$(MAKE) BLOCK=jlte_tile views
	$(MAKE) early
