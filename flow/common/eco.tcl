# ------------------------------------------------------------------------------
# eco.tcl  Functional ECO on a routed release database
# ------------------------------------------------------------------------------
source $::env(FLOW_HOOKS)
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/report.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl

set ::clock_tree_built 1
$eco_load_scenes [file normalize $::env(ECO_RELEASE)/6_route.odb]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set dead {}
foreach name $eco_dead {
    dict set dead $name 1
}

# Nets whose pins change, so that their wires are routed again
set ::touched_nets {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched_nets [$net getName] $net
    }
}

# ==============================================================================
# Global routes of the release
# ==============================================================================
global_route -verbose
global_route -start_incremental

# ==============================================================================
# New cells and nets
# ==============================================================================
foreach name $eco_nets {
    odb::dbNet_create $block $name
}
set eco_insts {}
foreach entry $eco_cells {
    lassign $entry name master
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lappend eco_insts $inst
}
# A release net at a point of change keeps its loads and wires, and its
# driver gives way to the new logic.
foreach entry $eco_redrives {
    lassign $entry name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    if {[[$iterm getNet] getName] ne $net_name} {
        error "eco: $name/$pin does not drive $net_name"
    }
    touch [$iterm getNet]
    $iterm disconnect
}
foreach entry $eco_pins {
    lassign $entry name pin net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "eco: net $net_name of $name/$pin is not in the database"
    }
    [[$block findInst $name] findITerm $pin] connect $net
    touch $net
}

# ==============================================================================
# Shared loads
# ==============================================================================
# A release net that takes several new loads (an inverted reset, say) gives
# them one new buffer, so that its driver and the release paths through it
# see a single added pin.
set shared_loads  4
set shared_buffer BUFx4f_ASAP7_75t_L
set new_loads {}
foreach inst $eco_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && ![string match eco_net_* [$net getName]]} {
            dict lappend new_loads [$net getName] $iterm
        }
    }
}
set shared_count 0
foreach {name iterms} $new_loads {
    if {[llength $iterms] < $shared_loads} {
        continue
    }
    set net    [$block findNet $name]
    set output [odb::dbNet_create $block eco_shared_net_$shared_count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $shared_buffer] eco_shared_$shared_count]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    lappend eco_insts $buffer
    incr shared_count
}
puts "eco: $shared_count release nets give their new loads a buffer"

# ==============================================================================
# Changed endpoints
# ==============================================================================
foreach entry $eco_rewires {
    lassign $entry name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    set net [$block findNet $net_name]
    $iterm connect $net
    touch $net
}

# ==============================================================================
# Dead cells
# ==============================================================================
# The patch lists every cell that lost its last load, hold buffers on a
# rewired pin included. Each is checked to drive nothing before it goes.
foreach name $eco_dead {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: dead cell $name is not in the database"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![dict exists $dead [[$load getInst] getName]]} {
                    error "eco: dead cell $name still drives [[$load getInst] getName]"
                }
            }
        }
        touch $net
    }
}
foreach name $eco_dead {
    odb::dbInst_destroy [$block findInst $name]
}
foreach {name net} $::touched_nets {
    if {[$block findNet $name] ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset ::touched_nets $name
        odb::dbNet_destroy $net
    }
}

# Release cells that stay, by name
set new_names {}
foreach inst $eco_insts {
    dict set new_names [$inst getName] 1
}
set release_insts {}
set release_names {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
        lappend release_insts $inst
        dict set release_names [$inst getName] 1
    }
}

# ==============================================================================
# Placement of the new cells
# ==============================================================================
# Each new cell starts at the centre of the placed cells that share its
# nets, in a few passes so that chains of new cells follow their ends. Nets
# of high fanout (resets, enables) are left out, since their centre lies
# far from the logic. The release cells are locked while the new ones are
# legalized into free sites.
set centre_fanout 8
proc connected_centre {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::centre_fanout} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} {
                continue
            }
            lassign [$neighbour getLocation] other_x other_y
            incr x $other_x
            incr y $other_y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

for {set pass 0} {$pass < 6} {incr pass} {
    if {$pass == 4} {
        set centre_fanout 1000000
    }
    foreach inst $eco_insts {
        if {$pass >= 4 && [$inst isPlaced]} {
            continue
        }
        set centre [connected_centre $inst]
        if {$centre ne ""} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $eco_insts {
    if {![$inst isPlaced]} {
        error "eco: [$inst getName] has no placed neighbour"
    }
}

proc legalize_new_cells {release_insts} {
    set locked {}
    foreach inst $release_insts {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
legalize_new_cells $release_insts

# ==============================================================================
# Clocks of the new registers
# ==============================================================================
# A new register takes the leaf net of the nearest release register on the
# same clock. It stays a plain flop, off the scan chains.
foreach entry $eco_clocks {
    lassign $entry name references
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set best {}
    foreach reference $references {
        set other [$block findInst $reference]
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $other]
        }
    }
    set leaf [[[lindex $best 1] findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    touch $leaf
    puts [format "eco: %s clocked from %s, %.1f um away" $name [$leaf getName] [expr {[lindex $best 0] / double($dbu)}]]
}
global_connect

# ==============================================================================
# Route of the patch
# ==============================================================================
# Every net with a pin that changed loses its wires and is routed again
# from new global routes.
proc route_touched {} {
    set block [ord::get_db_block]
    set count 0
    foreach {name net} $::touched_nets {
        if {[$block findNet $name] eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    global_route -end_incremental
    lassign [split $::signal_layers -] bottom_layer top_layer
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer    $top_layer \
        -droute_time_limit    $::route_time_limit \
        -output_drc           [report_file 6_route.drc.rpt] \
        -verbose 1
    return $count
}
set rerouted [route_touched]
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_stage_timing 6_eco.patch

# ==============================================================================
# Repair by buffers in free sites
# ==============================================================================
# No release cell may be resized or moved, so all of them are kept from
# repair, which can then only add buffers and size the patch's own cells.
# Each round times the routed wires, and only the nets of the cells that it
# adds are routed again.
set repair_rounds 2
set repair_cells 0
for {set round 1} {$round <= $repair_rounds} {incr round} {
    set present {}
    foreach inst [$block getInsts] {
        dict set present [$inst getName] 1
    }
    foreach inst $release_insts {
        $inst setDoNotTouch 1
    }
    set ::touched_nets {}
    global_route -start_incremental
    $eco_repair_design
    repair_timing -setup
    repair_hold_missed $eco_hold_margin
    legalize_new_cells $release_insts
    foreach inst $release_insts {
        $inst setDoNotTouch 0
    }
    set added 0
    foreach inst [$block getInsts] {
        if {[dict exists $present [$inst getName]]} {
            continue
        }
        incr added
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                touch $net
            }
        }
    }
    puts "eco: repair round $round added $added cells"
    incr repair_cells $added
    incr rerouted [route_touched]
    extract_parasitics -for_timing -ext_model_file $extraction_rules
    report_stage_timing 6_eco.repair$round
}
puts "eco: [llength $eco_insts] patch cells, $repair_cells repair cells, [llength $eco_dead] cells removed, $rerouted nets rerouted"

# ==============================================================================
# Check and database
# ==============================================================================
set drc_report [report_file 6_route.check.rpt]
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
if {![file exists $drc_report]} {
    error "eco: the router's check wrote no report"
}
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "eco: $violations violations"
if {$violations > 0} {
    write_db [stage_file 6_route.failed.odb]
    error "eco: $violations violations left after detailed route"
}
save_stage 6_route

# ==============================================================================
# Reports
# ==============================================================================
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_stage_timing 6_route
