# ------------------------------------------------------------------------------
# report_cells.tcl  Cells placed, utilization and SLVT share
# ------------------------------------------------------------------------------
# Run by the router on a stage database (CHECK_DB). Cells placed leave out
# taps, fill and decaps; the SLVT share is over those cells and may not pass
# the specification's 25%.
source flow/common/kit.tcl

read_kit_libs
read_db $::env(CHECK_DB)
set_kit_rules

set slvt_limit 25.0
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cells 0
set slvt  0
set flops 0
set cell_area 0.0
set all_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] ne "CORE_SPACER"} {
        set all_area [expr {$all_area + $area}]
    }
    if {[$inst isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm QN] ne "NULL"} {
        incr flops
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]

puts [format "cells_placed      %d" $cells]
puts [format "flops             %d" $flops]
puts [format "cell_area_um2     %.1f" $cell_area]
puts [format "core_area_um2     %.1f" $core_area]
puts [format "utilization_pct   %.2f" [expr {100 * $all_area / $core_area}]]
puts [format "slvt_cells        %d" $slvt]
puts [format "slvt_share_pct    %.2f" $share]

if {$cells == 0} {
    error "report_cells: no cells placed"
}
if {$share > $slvt_limit} {
    error [format "report_cells: SLVT share %.2f%% is over %.0f%%" $share $slvt_limit]
}
