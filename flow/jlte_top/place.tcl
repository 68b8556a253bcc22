# ------------------------------------------------------------------------------
# place.tcl  Top placement around fixed tiles and SRAMs
# ------------------------------------------------------------------------------
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
source flow/jlte_top/setup.tcl
source flow/jlte_top/scan.tcl

load_stage 2_floorplan.odb $block_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_touch [get_cells $mode_cells]

# ==============================================================================
# Global placement
# ==============================================================================
global_placement -timing_driven -density $place_density

# ==============================================================================
# Scan chains
# ==============================================================================
set lengths [stitch_top_chains $scan_chains $scan_column $scan_last_tile]
puts "place: top scan chains of [join $lengths {, }] flops behind the tiles"

# ==============================================================================
# Port buffers and repair
# ==============================================================================
# Every port gets a buffer, as sign-off asks. The attach-stage fences hold
# through the incremental placement and are then removed, so that repair
# buffers and the clock tree may go anywhere.
buffer_ports -inputs -outputs
global_placement -incremental -timing_driven -density $place_density
foreach region [[ord::get_db_block] getRegions] {
    if {[string match attach* [$region getName]]} {
        odb::dbRegion_destroy $region
    }
}

# Tie cells
# Synthesis leaves one low tie cell for the zero request bits of every
# channel and the tiles' unread response pins. Each load gets a tie cell of
# its own beside it, ahead of repair, which would otherwise buffer that net
# across the die.
repair_tie_fanout

# Case analysis is lifted during repair, so that scan enable and test mode
# get buffer trees; repair leaves nets held constant with all their loads.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_setup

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
