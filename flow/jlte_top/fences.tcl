# ------------------------------------------------------------------------------
# fences.tcl  Cells of one spine stage, found by name and connection
# ------------------------------------------------------------------------------

# Registers whose names match pattern but none of except, and the gates
# next to them whose every load is one of them or a tile pin, found in two
# rounds, so that the skid buffers' multiplexers and the inverters at the
# tile pins join their registers. Returns a list of instances.
proc stage_cells {pattern except} {
    set block [ord::get_db_block]
    set members {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match $pattern $name] && ![scan_name_matches $name $except] && ![$inst isFixed]} {
            dict set members $name $inst
        }
    }
    for {set round 0} {$round < 2} {incr round} {
        foreach inst [dict values $members] {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
                    continue
                }
                if {[$iterm isInputSignal]} {
                    set candidates [list [stage_driver [$iterm getNet]]]
                } else {
                    set candidates [lmap load [[$iterm getNet] getITerms] {$load getInst}]
                }
                foreach other $candidates {
                    if {$other eq "NULL" || [dict exists $members [$other getName]]} {
                        continue
                    }
                    if {[$other isFixed] || [$other isBlock] || [$other findITerm CLK] ne "NULL"} {
                        continue
                    }
                    if {[stage_serves_only $other $members]} {
                        dict set members [$other getName] $other
                    }
                }
            }
        }
    }
    return [dict values $members]
}

proc stage_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# True when every load of the gate's outputs is a member or a tile pin.
proc stage_serves_only {inst members} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set other [$load getInst]
            if {![dict exists $members [$other getName]] && ![$other isBlock]} {
                return 0
            }
        }
    }
    return 1
}
