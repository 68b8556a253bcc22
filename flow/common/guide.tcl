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
