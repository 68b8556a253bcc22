# ------------------------------------------------------------------------------
# sram_bar_without_vias.tcl  Top database with one SRAM bar left bare
# ------------------------------------------------------------------------------
# Run by the router on DAMAGE_DB; the copy goes to DAMAGE_OUT. Every via
# whose centre lies on the VDD bar of u_sram0.u_ram nearest the macro's
# lower left corner and whose lower layer is the bar's is removed.
read_db $::env(DAMAGE_DB)
set block [ord::get_db_block]

set inst [$block findInst u_sram0.u_ram]
if {$inst eq "NULL"} {
    error "sram_bar_without_vias: no instance u_sram0.u_ram"
}
set bars [lsort -integer -index 0 [lmap geometry [[$inst findITerm VDD] getGeometries] {
    lassign $geometry layer bar
    list [expr {[$bar xMin] + [$bar yMin]}] $layer $bar
}]]
lassign [lindex $bars 0] corner layer bar

set removed 0
foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
        if {![$wire isVia]} {
            continue
        }
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
            set via [$wire getTechVia]
        }
        set x [$wire xCenter]
        set y [$wire yCenter]
        if {[$via getBottomLayer] eq $layer && $x >= [$bar xMin] && $x <= [$bar xMax] &&
            $y >= [$bar yMin] && $y <= [$bar yMax]} {
            odb::dbSBox_destroy $wire
            incr removed
        }
    }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "sram_bar_without_vias: %d vias removed from the VDD bar centred at %.3f, %.3f um" $removed \
          [expr {double([$bar xCenter]) / $dbu}] [expr {double([$bar yCenter]) / $dbu}]]
write_db $::env(DAMAGE_OUT)
