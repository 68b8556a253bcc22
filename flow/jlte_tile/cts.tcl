# ------------------------------------------------------------------------------
# cts.tcl  Tile clock tree, timing repair and detailed placement
# ------------------------------------------------------------------------------
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/guide.tcl
source flow/common/report.tcl
source flow/jlte_tile/setup.tcl

load_stage_scenes 3_place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# ==============================================================================
# Clock gates
# ==============================================================================
# Placement leaves each gate near its enable logic, up to 35 um from the
# registers that it clocks. On the median of its registers, the branch behind
# the gate stays short and its tree shallow.
lassign [place_gates_at_registers $clock_gates] gate_count gate_move
puts [format "cts: %d clock gates moved by %.1f um on average" $gate_count $gate_move]
detailed_placement

# ==============================================================================
# Clock tree
# ==============================================================================
# A grade whose clock draws more current gives each leaf buffer fewer
# registers, so that no single buffer's current makes a hot spot.
set leaf_options {}
if {$::grade(clock_leaf_sinks)} {
    set leaf_options [list -sink_clustering_size $::grade(clock_leaf_sinks)]
}
clock_tree_synthesis \
    -root_buf      $clock_root_buffer \
    -buf_list      $clock_buffers \
    -max_skew      $clock_max_skew \
    -max_sink_slew $clock_sink_slew \
    {*}$leaf_options
set_propagated_clock [all_clocks]

set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
report_stage_timing 4_cts.tree

# ==============================================================================
# Timing repair
# ==============================================================================
repair_design
repair_setup
repair_timing -hold -hold_margin $hold_margin

# ==============================================================================
# Clock buffers on the straps
# ==============================================================================
# Two clock buffers stacked on one VSS rail, 1.2 um from the nearest M5
# straps, made the tile's worst static drop. Each buffer of the tree is
# centred on an M5 strap pair, where its current leaves the thin rails at
# once.
lassign [place_cells_on_straps $clock_tree_cells M5] strap_count strap_left strap_move
puts [format "cts: %d clock buffers centred on M5 straps, moved by %.2f um on average, %d left in place" \
          $strap_count $strap_move $strap_left]

# ==============================================================================
# Detailed placement
# ==============================================================================
detailed_placement
release_firm_cells
check_placement -verbose

# ==============================================================================
# Reports and database
# ==============================================================================
estimate_parasitics -placement
report_stage_timing 4_cts
report_clock_skew > [report_file 4_cts.skew.rpt]
save_stage 4_cts
