# ------------------------------------------------------------------------------
# sram_bar_vias.tcl  Via cuts on every SRAM supply bar
# ------------------------------------------------------------------------------
# Run by the router on a stage database of the top (CHECK_DB). The bars are
# the shapes of each SRAM's supply pins; a via counts for a bar when its
# lower layer is the bar's and its centre lies on the bar. A bar without a
# via, or an SRAM without bars, fails the run.
source flow/jlte_top/setup.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Lower layer and cut count of a via
proc via_cuts {wire} {
    set via [$wire getBlockVia]
    if {$via eq "NULL"} {
        set via [$wire getTechVia]
    }
    set cuts 0
    foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            incr cuts
        }
    }
    return [list [[$via getBottomLayer] getName] $cuts]
}

# ==============================================================================
# Vias of each supply net
# ==============================================================================
# {layer x y cuts} of every via of the net, by the name of its lower layer
proc net_vias {net} {
    set vias {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                continue
            }
            lassign [via_cuts $wire] layer cuts
            lappend vias [list $layer [$wire xCenter] [$wire yCenter] $cuts]
        }
    }
    return $vias
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams [list [$inst getName] $inst]
    }
}
if {[llength $srams] == 0} {
    error "sram_bar_vias: no instance of $sram_master in $::env(CHECK_DB)"
}

# ==============================================================================
# Bars
# ==============================================================================
set misses      {}
set vias_by_net {}
foreach entry [lsort -index 0 $srams] {
    set inst [lindex $entry 1]
    set name [$inst getName]
    set box  [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend misses "$name pin $pin has no net"
            continue
        }
        if {![dict exists $vias_by_net [$net getName]]} {
            dict set vias_by_net [$net getName] [net_vias $net]
        }

        set on_macro {}
        foreach via [dict get $vias_by_net [$net getName]] {
            lassign $via layer x y cuts
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                lappend on_macro $via
            }
        }

        set counts {}
        set layers {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer bar
            set layer [$layer getName]
            dict set layers $layer 1
            set cuts 0
            foreach via $on_macro {
                lassign $via via_layer x y via_cuts
                if {$via_layer eq $layer && $x >= [$bar xMin] && $x <= [$bar xMax] &&
                    $y >= [$bar yMin] && $y <= [$bar yMax]} {
                    incr cuts $via_cuts
                }
            }
            lappend counts $cuts
            if {$cuts == 0} {
                lappend misses [format "%s %s bar at x %.3f um, y %.3f um has no via" $name $pin \
                                    [expr {double([$bar xCenter]) / $dbu}] [expr {double([$bar yCenter]) / $dbu}]]
            }
        }
        if {[llength $counts] == 0} {
            lappend misses "$name pin $pin has no bars"
            continue
        }
        puts [format "sram_bar_vias: %-14s %-3s on %s, %2d bars, cuts per bar min %4d mean %7.1f max %4d" \
                  $name $pin [join [dict keys $layers] ,] [llength $counts] \
                  [tcl::mathfunc::min {*}$counts] [expr {[tcl::mathop::+ {*}$counts] / double([llength $counts])}] \
                  [tcl::mathfunc::max {*}$counts]]
    }
}

# ==============================================================================
# Verdict
# ==============================================================================
foreach miss $misses {
    puts "MISS $miss"
}
if {[llength $misses]} {
    error "sram_bar_vias: [llength $misses] misses"
}
puts "sram_bar_vias: every bar of [llength $srams] SRAMs has vias"
