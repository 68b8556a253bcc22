# ------------------------------------------------------------------------------
# place.tcl  Tile placement, scan stitching and design repair
# ------------------------------------------------------------------------------
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
source flow/jlte_tile/setup.tcl

load_stage 2_floorplan.odb $block_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# ==============================================================================
# Global placement
# ==============================================================================
global_placement -timing_driven -density $place_density

# ==============================================================================
# Scan chains
# ==============================================================================
set lengths [stitch_scan_chains $scan_chains $scan_band]
puts "place: scan chains of [join $lengths {, }] flops"

# ==============================================================================
# Port buffers and repair
# ==============================================================================
# Both flags are given so that every port gets a buffer, as sign-off asks,
# also where the constraints describe the outside.
# The port buffers stay in the edge band with the port registers. The
# interior region is then removed, so that repair buffers and the clock tree
# may go anywhere.
buffer_ports -inputs -outputs
global_placement -incremental -timing_driven -density $place_density
odb::dbRegion_destroy [[ord::get_db_block] findRegion interior]

# Case analysis is lifted during repair, so that scan enable and test mode
# get buffer trees; repair leaves nets held constant with all their loads.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# A faster grade repairs setup here already, since the reset input's
# fan-out and the port paths miss by more than the clock tree can recover.
if {$::grade(place_setup_repair)} {
    repair_setup
}

# ==============================================================================
# Detailed placement
# ==============================================================================
detailed_placement
check_placement -verbose

# ==============================================================================
# Reports and database
# ==============================================================================
estimate_parasitics -placement
report_stage_timing 3_place
save_stage 3_place
