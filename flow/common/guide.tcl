# ------------------------------------------------------------------------------
# guide.tcl  Queries that steer placement
# ------------------------------------------------------------------------------

# ==============================================================================
# Port registers
# ==============================================================================
# The registers next to the ports and the few gates between them: a flop
# whose D net comes from an input port directly or through one gate, and a
# flop whose QN reaches an output port directly or through one inverter or
# buffer. Ports that match skip (clock, reset, test controls) are passed
# over, since they reach far into the block. Returns a dict of cell names.
proc port_register_cells {skip} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [scan_name_matches [$bterm getName] $skip]} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            foreach load [guide_loads $net] {
                set inst [$load getInst]
                if {[guide_is_flop $inst]} {
                    dict set found [$inst getName] 1
                    continue
                }
                set output [guide_output_net $inst]
                if {$output eq "NULL"} {
                    continue
                }
                foreach next [guide_loads $output] {
                    if {[guide_is_flop [$next getInst]] && [$next getMTerm] ne "NULL" && [[$next getMTerm] getName] eq "D"} {
                        dict set found [[$next getInst] getName] 1
                        dict set found [$inst getName] 1
                    }
                }
            }
        } else {
            set driver [guide_driver $net]
            if {$driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            if {[guide_is_flop $inst]} {
                dict set found [$inst getName] 1
                continue
            }
            if {[llength [$inst getITerms]] > 5} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set source [guide_driver [$iterm getNet]]
                if {$source ne "NULL" && [guide_is_flop [$source getInst]]} {
                    dict set found [[$source getInst] getName] 1
                    dict set found [$inst getName] 1
                }
            }
        }
    }
    return $found
}

proc guide_is_flop {inst} {
    return [expr {[$inst findITerm QN] ne "NULL" && [$inst findITerm CLK] ne "NULL"}]
}

proc guide_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc guide_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc guide_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# ==============================================================================
# Clock gates
# ==============================================================================
# Moves every clock gate whose name matches a pattern onto the median of the
# registers that it clocks, in the row and on the site nearest to it.
# Detailed placement then legalizes. Returns the gate count and the mean
# distance moved in um.
proc place_gates_at_registers {patterns} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set rows  [$block getRows]
    set moved 0
    set total 0.0
    foreach inst [$block getInsts] {
        set gclk [$inst findITerm GCLK]
        if {$gclk eq "NULL" || ![scan_name_matches [$inst getName] $patterns]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [[$gclk getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} {
            continue
        }
        set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
        set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]

        set best ""
        foreach row $rows {
            set distance [expr {abs([lindex [$row getOrigin] 1] - $y)}]
            if {$best eq "" || $distance < $nearest} {
                set best $row
                set nearest $distance
            }
        }
        lassign [$best getOrigin] row_x row_y
        set site [$best getSpacing]
        set x [expr {$row_x + int(round(double($x - $row_x) / $site)) * $site}]
        set x [expr {min(max($x, $row_x), [[$best getBBox] xMax] - [[$inst getMaster] getWidth])}]

        lassign [$inst getLocation] old_x old_y
        set total [expr {$total + double(abs($x - $old_x) + abs($row_y - $old_y)) / $dbu}]
        $inst setOrient [$best getOrient]
        $inst setLocation $x $row_y
        incr moved
    }
    return [list $moved [expr {$moved ? $total / $moved : 0.0}]]
}

# ==============================================================================
# Cells on the straps
# ==============================================================================
# Moves every cell whose name matches a pattern, within its row, so that its
# centre lies between the nearest VDD and VSS straps of the given layer. Its
# rail current then enters the via stacks there instead of running along the
# thin rails. A cell that would overlap a fixed cell or one already moved
# stays where it is. The moved cells are left FIRM for detailed placement.
# Returns the cells moved, the cells left, and the mean move in um.
proc place_cells_on_straps {patterns layer} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    set straps {}
    foreach name {VDD VSS} {
        set xs {}
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box getDY] > [$box getDX]} {
                    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            }
        }
        dict set straps $name [lsort -integer -unique $xs]
    }
    set pairs {}
    foreach x [dict get $straps VDD] {
        set nearest ""
        foreach other [dict get $straps VSS] {
            if {$nearest eq "" || abs($other - $x) < abs($nearest - $x)} {
                set nearest $other
            }
        }
        lappend pairs [expr {($x + $nearest) / 2}]
    }
    if {![llength $pairs]} {
        error "place_cells_on_straps: no $layer straps of VDD and VSS"
    }

    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed]} {
            set box [$inst getBBox]
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }

    set moved 0
    set left  0
    set total 0.0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || ![scan_name_matches [$inst getName] $patterns]} {
            continue
        }
        set row [strap_row $block $inst]
        lassign [$row getOrigin] row_x row_y
        set site  [$row getSpacing]
        set width [[$inst getMaster] getWidth]
        lassign [$inst getLocation] old_x old_y
        set centre [expr {$old_x + $width / 2}]
        set best [lindex $pairs 0]
        foreach pair $pairs {
            if {abs($pair - $centre) < abs($best - $centre)} {
                set best $pair
            }
        }
        set x [expr {$row_x + int(round(double($best - $width / 2 - $row_x) / $site)) * $site}]
        set x [expr {min(max($x, $row_x), [[$row getBBox] xMax] - $width)}]

        set free 1
        if {[dict exists $taken $old_y]} {
            foreach span [dict get $taken $old_y] {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
        }
        if {!$free} {
            incr left
            continue
        }
        dict lappend taken $old_y [list $x [expr {$x + $width}]]
        set total [expr {$total + double(abs($x - $old_x)) / $dbu}]
        $inst setLocation $x $old_y
        $inst setPlacementStatus FIRM
        incr moved
    }
    return [list $moved $left [expr {$moved ? $total / $moved : 0.0}]]
}

proc strap_row {block inst} {
    lassign [$inst getLocation] x y
    foreach row [$block getRows] {
        if {[lindex [$row getOrigin] 1] == $y} {
            return $row
        }
    }
    error "strap_row: [$inst getName] lies on no row"
}

proc release_firm_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
        }
    }
}
