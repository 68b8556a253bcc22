# ------------------------------------------------------------------------------
# jlte_tile_func.sdc  Tile constraints in functional mode
# ------------------------------------------------------------------------------

# ==============================================================================
# Core clock
# ==============================================================================
source constraints/grade.tcl
create_clock -name clk -period $::grade(period_ps) [get_ports clk]

# ==============================================================================
# Mode
# ==============================================================================
# Scan is off in functional mode: the clock gates follow their enables and
# every scan flop loads its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ==============================================================================
# Margins and ports
# ==============================================================================
source constraints/margins.sdc
source constraints/jlte_tile_drive.sdc
source constraints/jlte_tile_ports.sdc
