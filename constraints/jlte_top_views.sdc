# ------------------------------------------------------------------------------
# jlte_top_views.sdc  Top constraints for its timing views
# ------------------------------------------------------------------------------

# ==============================================================================
# Clocks
# ==============================================================================
source constraints/grade.tcl
create_clock -name clk -period $::grade(period_ps) [get_ports clk]
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 \
    [get_pins u_clkdiv.u_aclk_mux/Y]
set_disable_inferred_clock_gating [get_cells u_clkdiv.u_aclk_mux]
set tck_period 40000
create_clock -name tck -period $tck_period [get_ports tck]

# ==============================================================================
# Mode
# ==============================================================================
# Test mode stays 0, so that the divider drives aclk. Scan enable stays
# free: the views keep the scan ports' arcs, timed at the core clock.
set_case_analysis 0 [get_ports test_mode]

# ==============================================================================
# Margins, ports and crossings
# ==============================================================================
# The budgets file also gives every input a driving cell, which the timing
# model would count into each arc, so it is read without that line and the
# chip's own drivers apply.
set axi_clock  aclk
set scan_delay 50
source constraints/margins.sdc
set channel [open constraints/jlte_top_ports.sdc]
set budgets [regsub -all -line {^set_driving_cell .*$} [read $channel] {}]
close $channel
eval $budgets
source constraints/jlte_top_crossings.sdc
