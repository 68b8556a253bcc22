# ------------------------------------------------------------------------------
# jlte_tile_ports.sdc  Tile port budgets facing the spine attach stage
# ------------------------------------------------------------------------------

# The attach stage registers every wide interface, so each side of the tile
# edge gets the same share of the core clock, counted from the mean clock
# arrival at the tile's registers.
source /opt/signoff/sdc.tcl
source constraints/grade.tcl
set tile_port_delay $::grade(tile_port_ps)
set tile_outside    [at_mean_arrival clk]
set tile_inputs     [all_inputs -no_clocks]

set_input_delay  {*}$tile_outside -max $tile_port_delay $tile_inputs
set_input_delay  {*}$tile_outside -min 0                $tile_inputs
set_output_delay {*}$tile_outside -max $tile_port_delay [all_outputs]
set_output_delay {*}$tile_outside -min 0                [all_outputs]
