# ------------------------------------------------------------------------------
# scan_flop_off_chain.tcl  Top database with one scan flop off its chain
# ------------------------------------------------------------------------------
# Run by the router on DAMAGE_DB; the copy goes to DAMAGE_OUT. The first top
# scan flop by name whose output feeds the scan input of exactly one other
# is bridged: that flop's scan input takes the bridged flop's own scan input
# net. The bridged flop stays a scan flop but lies on no chain.
read_db $::env(DAMAGE_DB)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
        lappend flops [$inst getName]
    }
}

foreach name [lsort $flops] {
    set inst [$block findInst $name]
    set output [[$inst findITerm QN] getNet]
    set input  [[$inst findITerm SI] getNet]
    if {$output eq "NULL" || $input eq "NULL"} {
        continue
    }
    set next {}
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend next $iterm
        }
    }
    if {[llength $next] != 1} {
        continue
    }
    set next [lindex $next 0]
    $next disconnect
    $next connect $input
    puts "scan_flop_off_chain: $name bridged, [[$next getInst] getName] now follows [$input getName]"
    write_db $::env(DAMAGE_OUT)
    exit 0
}
error "scan_flop_off_chain: no scan flop feeds exactly one scan input"
