# ------------------------------------------------------------------------------
# scan.tcl  Scan flop swap and stitching by location
# ------------------------------------------------------------------------------

# ==============================================================================
# Flop swap
# ==============================================================================
# Every plain flip-flop (DFFHQNxN, DFFLQNxN) becomes the scan flip-flop of the
# same drive and threshold (SDFHxN, SDFLxN), which has the same QN function
# while SE is low. The instance keeps its name, so equivalence pairs it with
# the RTL register. Flops whose names match an entry of skip stay plain.
# Returns the number of flops swapped.
proc swap_scan_flops {scan_enable {skip {}}} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [scan_port_net $scan_enable]

    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> edge drive suffix]} {
            continue
        }
        set name [$inst getName]
        if {[scan_name_matches $name $skip]} {
            continue
        }
        set twin [$db findMaster "SDF${edge}x${drive}_${suffix}"]
        if {$twin eq "NULL"} {
            error "swap_scan_flops: no scan twin for $master"
        }

        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable_net
        incr swapped
    }
    return $swapped
}

proc scan_name_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The net of a port, made if the netlist left the port unconnected.
proc scan_port_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan: no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# ==============================================================================
# Stitching
# ==============================================================================
# Orders the scan flops in a serpentine over horizontal bands of the placed
# design and cuts the order into equal chains. Chain c runs from port
# scan_in[c] to port scan_out[c]; whatever drove scan_out[c] before (a tie
# cell in the netlist) is removed. Returns the chain lengths.
proc stitch_scan_chains {chains band_height} {
    set block [ord::get_db_block]
    set band  [ord::microns_to_dbu $band_height]

    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend flops [list $row $key $inst]
    }
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]
    if {$count < $chains} {
        error "stitch_scan_chains: $count scan flops for $chains chains"
    }

    set lengths {}
    for {set c 0} {$c < $chains} {incr c} {
        set first [expr {$c * $count / $chains}]
        set last  [expr {($c + 1) * $count / $chains - 1}]
        set previous [scan_port_net "scan_in\[$c\]"]
        for {set i $first} {$i <= $last} {incr i} {
            set inst [lindex $flops $i 2]
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set previous [scan_output_net $inst]
        }
        scan_drive_port "scan_out\[$c\]" $previous
        lappend lengths [expr {$last - $first + 1}]
    }
    return $lengths
}

# The QN net of a flop, made if the flop's output was unread.
proc scan_output_net {inst} {
    set qn  [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $qn connect $net
    }
    return $net
}

# Moves an output port onto a chain's last net, and removes the cells that
# only drove its old net.
proc scan_drive_port {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan: no port $port"
    }
    if {[llength [$net getBTerms]] > 0} {
        error "scan: chain end [$net getName] already drives a port"
    }
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        scan_remove_dead_net $old
    }
    $bterm connect $net
}

proc scan_remove_dead_net {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}
