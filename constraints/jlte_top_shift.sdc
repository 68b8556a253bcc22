# ------------------------------------------------------------------------------
# jlte_top_shift.sdc  Top constraints in scan shift and capture
# ------------------------------------------------------------------------------

# ==============================================================================
# Core clock
# ==============================================================================
# Test mode bypasses the divider, so clk itself reaches the AXI flops
# through u_aclk_mux and no aclk is defined.
create_clock -name clk -period 10000 [get_ports clk]

# ==============================================================================
# TAP clock
# ==============================================================================
set tck_period 40000
create_clock -name tck -period $tck_period [get_ports tck]

# ==============================================================================
# Mode
# ==============================================================================
# Test mode holds every clock gate open. Scan enable stays free, so that
# both shift and capture paths are timed at the shift clock.
set_case_analysis 1 [get_ports test_mode]

# ==============================================================================
# Margins, ports and crossings
# ==============================================================================
# The tester's scan ports get half the shift period, as the TAP's do.
set axi_clock  clk
set scan_delay 5000
source constraints/margins.sdc
source constraints/jlte_top_ports.sdc
source constraints/jlte_top_crossings.sdc
