# ------------------------------------------------------------------------------
# jlte_tile_shift.sdc  Tile constraints in scan shift and capture
# ------------------------------------------------------------------------------

# ==============================================================================
# Core clock
# ==============================================================================
create_clock -name clk -period 10000 [get_ports clk]

# ==============================================================================
# Mode
# ==============================================================================
# Test mode holds every clock gate open. Scan enable stays free, so that both
# shift and capture paths are timed at the shift clock.
set_case_analysis 1 [get_ports test_mode]

# ==============================================================================
# Margins and ports
# ==============================================================================
source constraints/margins.sdc
source constraints/jlte_tile_drive.sdc
source constraints/jlte_tile_ports.sdc
