# ------------------------------------------------------------------------------
# jlte_tile_views.sdc  Tile constraints for its timing views
# ------------------------------------------------------------------------------

# ==============================================================================
# Core clock
# ==============================================================================
source constraints/grade.tcl
create_clock -name clk -period $::grade(period_ps) [get_ports clk]

# ==============================================================================
# Margins and ports
# ==============================================================================
# No case analysis and no driving cells: the views keep the scan and test
# arcs for every mode of the top, and the top's own drivers and modes apply.
source constraints/margins.sdc
set_load 10 [all_outputs]
source constraints/jlte_tile_ports.sdc
