# ------------------------------------------------------------------------------
# compact_config.mk  Sign-off inputs of the compact top
# ------------------------------------------------------------------------------

COMPACT_FLOORPLAN_LOG ?= $(COMPACT_TOP)/logs/2_floorplan.log
COMPACT_SOURCES       ?= $(COMPACT_TOP)/reports/power_sources.toml

.PHONY: compact-power-sources

# ==============================================================================
# Power sources
# ==============================================================================
# The feed point lists of signoff/jlte_top_compact.toml, from the floorplan
# log. The target names no stage file, so that it never starts a stage, and
# the script fails on a missing log. Its output is pasted whole between the
# markers of the configuration's [power] table.
compact-power-sources:
	@mkdir -p $(dir $(COMPACT_SOURCES))
	python3 scripts/power_sources.py $(COMPACT_FLOORPLAN_LOG) > $(COMPACT_SOURCES) \
	    || { rm -f $(COMPACT_SOURCES); exit 1; }
	@echo "compact-power-sources: $(COMPACT_SOURCES), for the [power] table of signoff/jlte_top_compact.toml"
