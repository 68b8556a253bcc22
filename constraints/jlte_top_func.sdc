# ------------------------------------------------------------------------------
# jlte_top_func.sdc  Top constraints in functional mode
# ------------------------------------------------------------------------------

# ==============================================================================
# Core clock
# ==============================================================================
source constraints/grade.tcl
create_clock -name clk -period $::grade(period_ps) [get_ports clk]

# ==============================================================================
# AXI clock
# ==============================================================================
# The divider's clock mux is the kit cell u_aclk_mux, whose output carries
# aclk. With test_mode at 0 only the divider flop reaches it, so aclk is
# clk divided by 2 and related to clk.
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 \
    [get_pins u_clkdiv.u_aclk_mux/Y]

# The mux selects between two clocks and gates none, so the timer infers
# no clock gating check on it.
set_disable_inferred_clock_gating [get_cells u_clkdiv.u_aclk_mux]

# ==============================================================================
# TAP clock
# ==============================================================================
set tck_period 40000
create_clock -name tck -period $tck_period [get_ports tck]

# ==============================================================================
# Mode
# ==============================================================================
# Scan is off: clock gates follow their enables, scan flops load their
# functional input and the divider drives aclk.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ==============================================================================
# Margins, ports and crossings
# ==============================================================================
# The scan ports carry no data in this mode, so the outside keeps only a
# nominal 50 ps of the period.
set axi_clock  aclk
set scan_delay 50
source constraints/margins.sdc
source constraints/jlte_top_ports.sdc
source constraints/jlte_top_crossings.sdc
