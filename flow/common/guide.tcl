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
