# ------------------------------------------------------------------------------
# jlte_top_ports.sdc  Top port environment and budgets by interface
# ------------------------------------------------------------------------------
# The mode that sources this names the AXI ports' clock in axi_clock, the
# scan ports' share of the clock period in scan_delay and the TAP clock's
# period in tck_period.

# ==============================================================================
# Electrical environment
# ==============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ==============================================================================
# SRAM macros
# ==============================================================================
# The kit gives fakeram_256x64 a typical view only, so its delays get a
# derate of 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ==============================================================================
# Budgets
# ==============================================================================
# Each budget counts from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
source constraints/grade.tcl

# Fabric channels, core clock
set fabric_delay   $::grade(fab_port_ps)
set fabric_outside [at_mean_arrival clk]
set fabric_inputs  [get_ports {fab_req_ready* fab_rsp_valid* fab_rsp_data*}]
set fabric_outputs [get_ports {fab_req_valid* fab_req_data* fab_rsp_ready*}]
set_input_delay  {*}$fabric_outside -max $fabric_delay $fabric_inputs
set_input_delay  {*}$fabric_outside -min 0             $fabric_inputs
set_output_delay {*}$fabric_outside -max $fabric_delay $fabric_outputs
set_output_delay {*}$fabric_outside -min 0             $fabric_outputs

# AXI phase, core clock: the AXI master samples it on clk, as it does the
# fabric ports
set_output_delay {*}$fabric_outside -max $::grade(aclk_phase_ps) [get_ports aclk_phase]
set_output_delay {*}$fabric_outside -min 0             [get_ports aclk_phase]

# AXI4-Lite slave
set axi_delay   $::grade(axi_port_ps)
set axi_outside [at_mean_arrival $axi_clock]
set axi_inputs  [get_ports {axi_awvalid axi_awaddr* axi_awprot* axi_wvalid axi_wdata* axi_wstrb*
                            axi_bready axi_arvalid axi_araddr* axi_arprot* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready
                            axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay  {*}$axi_outside -max $axi_delay $axi_inputs
set_input_delay  {*}$axi_outside -min 0          $axi_inputs
set_output_delay {*}$axi_outside -max $axi_delay $axi_outputs
set_output_delay {*}$axi_outside -min 0          $axi_outputs

# TAP user data register, half the TCK period
set tap_delay   [expr {$tck_period * $::grade(tap_port_pct) / 100}]
set tap_outside [at_mean_arrival tck]
set tap_inputs  [get_ports {tap_sel tap_capture tap_shift tap_update tap_tdi}]
set_input_delay  {*}$tap_outside -max $tap_delay $tap_inputs
set_input_delay  {*}$tap_outside -min 0          $tap_inputs
set_output_delay {*}$tap_outside -max $tap_delay [get_ports tap_tdo]
set_output_delay {*}$tap_outside -min 0          [get_ports tap_tdo]

# Scan ports, core clock, with the share that the mode gives in scan_delay
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay  {*}$fabric_outside -max $scan_delay $scan_inputs
set_input_delay  {*}$fabric_outside -min 0           $scan_inputs
set_output_delay {*}$fabric_outside -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$fabric_outside -min 0           [get_ports scan_out*]
