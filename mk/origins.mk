# ------------------------------------------------------------------------------
# origins.mk  Top layout cells by stage, kind and net class
# ------------------------------------------------------------------------------

# ==============================================================================
# Cell origins
# ==============================================================================
# The stage netlists of a top build, and of its ECO where one is named, are
# read as they stand. The target names no stage file, so that it never
# starts a stage; the script fails on a missing one. The report takes the
# name of the last build read.
ORIGINS_BUILD   ?= build/jlte_top
ORIGINS_ECO     ?=
ORIGINS_NAME    ?= $(notdir $(or $(ORIGINS_ECO),$(ORIGINS_BUILD)))
ORIGINS_REPORT   = build/origins/$(ORIGINS_NAME).txt

.PHONY: cell-origins
cell-origins:
	@mkdir -p $(dir $(ORIGINS_REPORT))
	python3 scripts/cell_origins.py $(ORIGINS_BUILD) $(if $(ORIGINS_ECO),--eco $(ORIGINS_ECO)) \
	    --output $(ORIGINS_REPORT) > /dev/null
	@echo "cell-origins: $(ORIGINS_REPORT)"
