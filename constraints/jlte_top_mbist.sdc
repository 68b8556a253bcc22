# ------------------------------------------------------------------------------
# jlte_top_mbist.sdc  Top constraints with MBIST driving the SRAMs
# ------------------------------------------------------------------------------

# ==============================================================================
# Functional clocks, ports and crossings
# ==============================================================================
source constraints/jlte_top_func.sdc

# ==============================================================================
# MBIST select
# ==============================================================================
# The select buffer in each SRAM wrapper is held at 1, so the SRAM pins are
# timed from the MBIST controller instead of the histogram accumulator.
set_case_analysis 1 [get_pins u_sram*.u_mbist_select/Y]
