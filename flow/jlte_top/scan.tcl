# ------------------------------------------------------------------------------
# scan.tcl  Top scan flops stitched behind the tile chains
# ------------------------------------------------------------------------------

# The netlist runs chain c from port scan_in[c] through the eight tiles to
# port scan_out[c]. The top's scan flops are put between the last tile and
# that port, so that no tile pin changes its driver. The flops are cut into
# horizontal slices of the spine, one per chain, and each slice is ordered
# in columns, up and down in turn, from the end of the spine nearer the last
# tile's scan pins, so that a chain starts next to them and its hops stay
# short. Returns the chain lengths.
proc stitch_top_chains {chains column_width last_tile} {
    set block  [ord::get_db_block]
    set column [ord::microns_to_dbu $column_width]
    set tile   [$block findInst $last_tile]
    if {$tile eq "NULL"} {
        error "stitch_top_chains: no instance $last_tile"
    }

    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
    set count [llength $flops]
    if {$count < $chains} {
        error "stitch_top_chains: $count scan flops for $chains chains"
    }
    set flops [lsort -integer -decreasing -index 1 $flops]
    set east  [tcl::mathfunc::max {*}[lmap flop $flops {lindex $flop 0}]]
    set west  [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 0}]]
    set from_west [expr {[[$tile getBBox] xCenter] - $west < $east - [[$tile getBBox] xCenter]}]

    set lengths {}
    for {set c 0} {$c < $chains} {incr c} {
        set exit [$tile findITerm "scan_out\[$c\]"]
        if {$exit eq "NULL" || [$exit getNet] eq "NULL"} {
            error "stitch_top_chains: $last_tile has no connected pin scan_out\[$c\]"
        }
        set slice {}
        foreach flop [lrange $flops [expr {$c * $count / $chains}] [expr {($c + 1) * $count / $chains - 1}]] {
            lassign $flop x y inst
            set strip [expr {($from_west ? $x - $west : $east - $x) / $column}]
            lappend slice [list $strip [expr {$strip % 2 ? -$y : $y}] $inst]
        }
        set slice [lsort -integer -index 1 $slice]
        set slice [lsort -integer -index 0 $slice]

        set previous [$exit getNet]
        foreach entry $slice {
            set si [[lindex $entry 2] findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set previous [scan_output_net [lindex $entry 2]]
        }
        scan_drive_port "scan_out\[$c\]" $previous
        lappend lengths [llength $slice]
    }
    return $lengths
}
