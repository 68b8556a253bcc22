# ------------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan targets of a placed block
# ------------------------------------------------------------------------------
# Run by the router on a stage database (CHECK_DB) with the block's flow
# settings. Every miss is listed, and any miss fails the run.
source flow/common/kit.tcl
source flow/common/scan.tcl

set block_name $::env(FLOW_BLOCK)
source flow/$block_name/setup.tcl

read_kit_libs
read_db $::env(CHECK_DB)
set_kit_rules

# ==============================================================================
# Targets
# ==============================================================================
# Outline aspect (width over height) and its tolerance, placed utilization
# in percent and its tolerance in points, highest routing layer, longest
# scan chain.
set targets {
    jlte_tile {aspect 2.2 aspect_tolerance 0.02 utilization 58 utilization_tolerance 2 top_layer M6 chain 1000}
    jlte_top  {aspect {}  aspect_tolerance {}   utilization {} utilization_tolerance {} top_layer M7 chain 1000}
}
dict with targets $block_name {}

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set misses {}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ==============================================================================
# Outline and utilization
# ==============================================================================
set width  [um [$die dx]]
set height [um [$die dy]]
set ratio  [expr {$width / $height}]
puts [format "outline: %.3f x %.3f um, aspect %.4f" $width $height $ratio]
if {$aspect ne "" && abs($ratio / $aspect - 1) > $aspect_tolerance} {
    lappend misses [format "aspect %.4f is not within %.0f%% of %.2f" $ratio [expr {100 * $aspect_tolerance}] $aspect]
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set placed_util [expr {100 * $cell_area / $core_area}]
puts [format "utilization: %.2f%% (cells, taps and macros %.1f um2 over a core of %.1f um2)" $placed_util $cell_area $core_area]
if {$utilization ne "" && abs($placed_util - $utilization) > $utilization_tolerance} {
    lappend misses [format "utilization %.2f%% is not within %d points of %d%%" $placed_util $utilization_tolerance $utilization]
}

# ==============================================================================
# Routing layers
# ==============================================================================
set limit [[$tech findLayer $top_layer] getRoutingLevel]
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
    set highest [lindex [split $range -] end]
    if {[[$tech findLayer $highest] getRoutingLevel] > $limit} {
        lappend misses "$kind routing reaches $highest, above $top_layer"
    }
    puts "routing: $kind layers $range"
}

# ==============================================================================
# Pins
# ==============================================================================
# Tile: every signal pin on the north edge, on a vertical layer, west to
# east in the order of the pin-order file.
if {$block_name eq "jlte_tile"} {
    source flow/jlte_tile/pin_order.tcl
    set placed {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set pins [$bterm getBPins]
        if {[llength $pins] == 0} {
            lappend misses "pin $name has no shape"
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        if {[$box yMax] != [$die yMax]} {
            lappend misses "pin $name is not on the north edge"
        }
        if {$layer ni $pin_layers} {
            lappend misses "pin $name is on $layer, not on [join $pin_layers { or }]"
        }
        lappend placed [list [expr {[$box xMin] + [$box xMax]}] $name]
    }
    set order {}
    foreach entry [lsort -integer -index 0 $placed] {
        lappend order [lindex $entry 1]
    }
    set expected [tile_pin_bits]
    if {$order ne $expected} {
        for {set i 0} {$i < max([llength $order], [llength $expected])} {incr i} {
            if {[lindex $order $i] ne [lindex $expected $i]} {
                lappend misses "pin order differs at place $i: [lindex $order $i] where the order file has [lindex $expected $i]"
                break
            }
        }
    }
    puts "pins: [llength $placed] signal pins, [llength $expected] in the order file"

    # CAM registers stay out of the edge band.
    set band_floor [expr {[$core yMax] - int($edge_band * $dbu)}]
    set cam_count 0
    set cam_in_band 0
    foreach inst [$block getInsts] {
        if {![scan_name_matches [$inst getName] $cam_registers]} {
            continue
        }
        incr cam_count
        if {[[$inst getBBox] yMax] > $band_floor} {
            incr cam_in_band
        }
    }
    puts "edge band: $cam_in_band of $cam_count CAM registers in the band"
    if {$cam_count == 0} {
        lappend misses "no CAM register found by $cam_registers"
    }
    if {$cam_in_band > 0} {
        lappend misses "$cam_in_band CAM registers stand in the edge band"
    }
}

# ==============================================================================
# Scan chains
# ==============================================================================
# Each chain is followed from its scan_in port through SI and QN to its
# scan_out port, through buffers and inverters on the way; every scan flop
# lies on exactly one chain.
proc chain_next {net} {
    set queue [list $net]
    set seen  {}
    set flops {}
    set ports {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend flops $inst
            } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend queue [$other getNet]
                    }
                }
            }
        }
    }
    if {[llength $flops]} {
        return [list flop [lindex $flops 0]]
    }
    foreach port $ports {
        if {[string match scan_out* $port]} {
            return [list port $port]
        }
    }
    if {[llength $ports]} {
        return [list port [lindex $ports 0]]
    }
    return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        incr scan_flops
    }
}
set on_chains 0
set c 0
while {[set start [$block findBTerm "scan_in\[$c\]"]] ne "NULL"} {
    set net [$start getNet]
    set length 0
    set end ""
    while {$net ne "NULL"} {
        lassign [chain_next $net] kind next
        if {$kind eq "port"} {
            set end $next
        }
        if {$kind ne "flop"} {
            break
        }
        if {[incr length] > $scan_flops} {
            lappend misses "chain $c loops"
            break
        }
        set net [[$next findITerm QN] getNet]
    }
    puts "scan: chain $c has $length flops and ends at [expr {$end eq {} ? {no port} : $end}]"
    if {$length > $chain} {
        lappend misses "chain $c has $length flops, over $chain"
    }
    if {$end ne "scan_out\[$c\]"} {
        lappend misses "chain $c ends at [expr {$end eq {} ? {no port} : $end}], not scan_out\[$c\]"
    }
    incr on_chains $length
    incr c
}
puts "scan: $on_chains of $scan_flops scan flops on $c chains"
if {$on_chains != $scan_flops} {
    lappend misses "[expr {$scan_flops - $on_chains}] scan flops are on no chain"
}

# ==============================================================================
# Verdict
# ==============================================================================
foreach miss $misses {
    puts "MISS $miss"
}
if {[llength $misses]} {
    error "check_floorplan: [llength $misses] misses"
}
puts "check_floorplan: $block_name meets its floorplan and scan targets"
