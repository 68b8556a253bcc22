# ------------------------------------------------------------------------------
# scan_chains.tcl  Scan chains traced through a stage database
# ------------------------------------------------------------------------------
# Run by the router on the stage database SCAN_DB. Each chain is traced
# backwards from its scan_out port through scan flops, buffers, inverters
# and the chains of hardened blocks, whose lists SCAN_BLOCKS gives as
# MASTER=FILE pairs. Any other cell on a chain stops the run.

proc fail {message} {
    puts "scan_chains: $message"
    exit 1
}

# ==============================================================================
# Block chain lists
# ==============================================================================
# A block's chain is keyed by its scan_out pin and gives the scan_in pin it
# starts from, its flop count and its inversions.
set block_chains {}
if {[info exists ::env(SCAN_BLOCKS)]} {
    foreach pair $::env(SCAN_BLOCKS) {
        lassign [split $pair =] master file
        if {![file readable $file]} {
            fail "no chain list $file for block $master"
        }
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            if {[string match #* $line] || [string trim $line] eq ""} {
                continue
            }
            lassign $line index scan_in scan_out length inversions
            dict set block_chains $master $scan_out [list $scan_in $length $inversions]
        }
        close $channel
        if {![dict exists $block_chains $master]} {
            fail "chain list $file holds no chain"
        }
    }
}

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# ==============================================================================
# Tracing
# ==============================================================================
# The driver of a net, as {port NAME} or {pin ITERM}.
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        fail "net [$net getName] has [llength $drivers] drivers"
    }
    return [list pin [lindex $drivers 0]]
}

proc input_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "[$inst getName] has no net on pin $pin"
    }
    return [$iterm getNet]
}

# Returns {scan_in flops inversions own_flops} of the chain ending on port.
proc trace_chain {port} {
    global block block_chains
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no connected port $port"
    }
    set net        [$bterm getNet]
    set flops      0
    set own_flops  0
    set inversions 0
    set visited    {}

    while 1 {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
            return [list $driver $flops $inversions $own_flops]
        }
        set inst   [$driver getInst]
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        set pin    [[$driver getMTerm] getName]
        if {[dict exists $visited $name]} {
            fail "chain of $port passes $name twice"
        }
        dict set visited $name 1

        if {[dict exists $block_chains $master]} {
            if {![dict exists $block_chains $master $pin]} {
                fail "chain of $port leaves $name on $pin, which ends no chain of $master"
            }
            lassign [dict get $block_chains $master $pin] block_in length block_inversions
            incr flops $length
            incr inversions $block_inversions
            set net [input_net $inst $block_in]
        } elseif {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL" && $pin eq "QN"} {
            incr flops
            incr own_flops
            incr inversions
            set net [input_net $inst SI]
        } elseif {[regexp {^(BUF|HB)[^_]*_ASAP7_} $master] && $pin eq "Y"} {
            set net [input_net $inst A]
        } elseif {[regexp {^INV[^_]*_ASAP7_} $master] && $pin eq "Y"} {
            incr inversions
            set net [input_net $inst A]
        } else {
            fail "chain of $port reaches $name ($master, pin $pin), which is no scan cell, buffer or inverter"
        }
    }
}

# ==============================================================================
# Chains
# ==============================================================================
set outputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
        lappend outputs $index
    }
}
set outputs [lsort -integer $outputs]
if {[llength $outputs] == 0} {
    fail "no scan_out port in [$block getName]"
}

set rows {}
set starts {}
set own_total 0
foreach index $outputs {
    lassign [trace_chain "scan_out\[$index\]"] scan_in flops inversions own_flops
    if {[dict exists $starts $scan_in]} {
        fail "scan_out\[$index\] and [dict get $starts $scan_in] both start at $scan_in"
    }
    dict set starts $scan_in "scan_out\[$index\]"
    incr own_total $own_flops
    lappend rows [list $index $scan_in "scan_out\[$index\]" $flops $inversions]
}

# Scan flops of this level outside every chain
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
        incr scan_flops
    }
}
if {$scan_flops != $own_total} {
    fail "[$block getName] has $scan_flops scan flops, the chains pass $own_total"
}

# ==============================================================================
# Chain list
# ==============================================================================
set channel [open $::env(SCAN_CHAINS).partial w]
puts $channel "# Scan chains of [$block getName], generated by scripts/scan_chains.tcl"
puts $channel "# from $::env(SCAN_DB)"
puts $channel [format "# %-5s %-12s %-13s %6s %10s" chain scan_in scan_out length inversions]
foreach row $rows {
    puts $channel [format "  %-5s %-12s %-13s %6d %10d" {*}$row]
}
close $channel
file rename -force $::env(SCAN_CHAINS).partial $::env(SCAN_CHAINS)

foreach row $rows {
    lassign $row index scan_in scan_out flops inversions
    puts [format "scan_chains: %-12s -> %-13s %6d flops, %s" $scan_in $scan_out $flops \
              [expr {$inversions % 2 ? "inverting" : "non-inverting"}]]
}
puts "scan_chains: [llength $rows] chains, $own_total scan flops of [$block getName]"
