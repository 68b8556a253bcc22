# ------------------------------------------------------------------------------
# fabric_pin_off_tile.tcl  Compact top with one fabric pin off its tile
# ------------------------------------------------------------------------------
# Run by the router on DAMAGE_DB; the copy goes to DAMAGE_OUT. The pin of
# fab_req_data[0] keeps its layer, size and edge but moves into the middle
# of the channel east of tile 0, outside the tile's x extent.
read_db $::env(DAMAGE_DB)
set block [ord::get_db_block]

set bterm [$block findBTerm {fab_req_data[0]}]
set tile  [$block findInst u_tile0]
set east  [$block findInst u_tile1]
if {$bterm eq "NULL" || $tile eq "NULL" || $east eq "NULL"} {
    error "fabric_pin_off_tile: no port fab_req_data\[0\] or no tiles u_tile0 and u_tile1"
}

set pin   [lindex [$bterm getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box dx]
set y0    [$box yMin]
set y1    [$box yMax]
set x0    [expr {([[$tile getBBox] xMax] + [[$east getBBox] xMin] - $width) / 2}]

odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x0 $y0 [expr {$x0 + $width}] $y1
$pin setPlacementStatus PLACED
puts [format "fabric_pin_off_tile: fab_req_data\[0\] moved to x %.3f um on [$layer getName]" \
          [expr {double($x0 + $width / 2) / [$block getDbUnitsPerMicron]}]]
write_db $::env(DAMAGE_OUT)
