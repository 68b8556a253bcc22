# ------------------------------------------------------------------------------
# abstract.tcl  Abstract LEF with pins clear of obstructions
# ------------------------------------------------------------------------------
# The abstract's obstructions grow out of every routed shape, the pin nets'
# own wires and vias too, so an obstruction can cover a pin or stop a few nm
# past its end. The top's router takes that for another net at the line end
# of its wire on the pin. Each pin is therefore cleared on its layer by the
# layer's end-of-line keep-out, and only other nets' shapes that lie in that
# window are put back.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
write_abstract_lef $views/$top.raw.lef

# End-of-line keep-out of each layer from the technology LEF, in dbu: the
# extension beside the line end and the larger of those beyond and behind
# it. A layer without the rule keeps its minimum spacing on every side.
set keepout {}
set channel [open [lindex $::env(KIT_LEFS) 0]]
set layer_name ""
foreach line [split [read $channel] \n] {
    regexp {^LAYER\s+(\S+)} $line -> layer_name
    if {[regexp {EOLKEEPOUT\s+[0-9.]+\s+EXTENSION\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)} $line -> behind beside beyond]} {
        dict set keepout $layer_name [list [expr {round($beside * $dbu)}] [expr {round(max($behind, $beyond) * $dbu)}]]
    }
}
close $channel

# A window is clear of the keep-out only with a margin of half the
# layer's spacing, since a corner on the keep-out's edge still counts. Beside
# the pin it also spans one track pitch more, so that a via landing on the
# pin has room for its enclosure: with the bare keep-out, the top's router
# left spacing markers at pins that it reached by a via.
proc pin_window {layer box} {
    global keepout
    set spacing [$layer getSpacing]
    if {[dict exists $keepout [$layer getName]]} {
        lassign [dict get $keepout [$layer getName]] beside along
    } else {
        set beside $spacing
        set along  $spacing
    }
    set pitch  [expr {[$layer getDirection] eq "VERTICAL" ? [$layer getPitchX] : [$layer getPitchY]}]
    set beside [expr {$beside + $pitch + ($spacing + 1) / 2}]
    set along  [expr {$along + ($spacing + 1) / 2}]
    if {[$layer getDirection] eq "VERTICAL"} {
        return [list [expr {[$box xMin] - $beside}] [expr {[$box yMin] - $along}] \
                     [expr {[$box xMax] + $beside}] [expr {[$box yMax] + $along}]]
    }
    return [list [expr {[$box xMin] - $along}] [expr {[$box yMin] - $beside}] \
                 [expr {[$box xMax] + $along}] [expr {[$box yMax] + $beside}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# The parts of rectangle a outside rectangle b.
proc subtract {a b} {
    if {![overlaps $a $b]} {
        return [list $a]
    }
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set parts {}
    if {$by1 < $ay1} {lappend parts [list $ax0 $by1 $ax1 $ay1]}
    if {$by0 > $ay0} {lappend parts [list $ax0 $ay0 $ax1 $by0]}
    set y0 [expr {max($ay0, $by0)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$bx0 > $ax0} {lappend parts [list $ax0 $y0 $bx0 $y1]}
    if {$bx1 < $ax1} {lappend parts [list $bx1 $y0 $ax1 $y1]}
    return $parts
}

# Pin windows by layer, and the net of each.
set windows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            dict lappend windows [$layer getName] [list [pin_window $layer $box] [[$bterm getNet] getName]]
        }
    }
}

# Shapes of other nets in the windows: signal wires and vias, and the
# supply straps and their vias.
proc window_hits {layer_name rect net_name} {
    global windows
    if {![dict exists $windows $layer_name]} {
        return 0
    }
    foreach entry [dict get $windows $layer_name] {
        lassign $entry window owner
        if {$owner ne $net_name && [overlaps $rect $window]} {
            return 1
        }
    }
    return 0
}

set kept {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    set net_name [$net getName]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set boxes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
            foreach box $boxes {
                set layer [$box getTechLayer]
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[window_hits [$layer getName] $rect $net_name]} {
                    dict lappend kept [$layer getName] $rect
                }
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[window_hits [[$shape getTechLayer] getName] $rect $net_name]} {
                dict lappend kept [[$shape getTechLayer] getName] $rect
            }
            continue
        }
        set via  [$shape getTechVia]
        set dx   [expr {[$shape xMin] - [[$via getBBox] xMin]}]
        set dy   [expr {[$shape yMin] - [[$via getBBox] yMin]}]
        foreach box [$via getBoxes] {
            set rect [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                           [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
            if {[window_hits [[$box getTechLayer] getName] $rect $net_name]} {
                dict lappend kept [[$box getTechLayer] getName] $rect
            }
        }
    }
}

# The raw abstract's obstructions are cut by the windows of their layer,
# and the other nets' shapes are added back.
set channel [open $views/$top.raw.lef]
set raw [read $channel]
close $channel
if {![regexp {\n  OBS\n(.*?)\n  END\n} $raw -> obstructions]} {
    error "views: no obstructions in the abstract"
}
set cut 0
set layers {}
set layer_name ""
foreach line [split $obstructions \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
        dict set layers $layer_name {}
        continue
    }
    if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        error "views: unread obstruction line '$line'"
    }
    set pieces [list [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
    if {[dict exists $windows $layer_name]} {
        foreach entry [dict get $windows $layer_name] {
            set window [lindex $entry 0]
            set next {}
            foreach piece $pieces {
                if {[overlaps $piece $window]} {
                    incr cut
                }
                lappend next {*}[subtract $piece $window]
            }
            set pieces $next
        }
    }
    dict lappend layers $layer_name {*}$pieces
}
set kept_count 0
dict for {layer_name rects} $kept {
    dict lappend layers $layer_name {*}[lsort -unique $rects]
    incr kept_count [llength [lsort -unique $rects]]
}

# Every pin must now be clear of obstructions but for other nets' shapes.
set crowded 0
dict for {layer_name entries} $windows {
    set others [expr {[dict exists $kept $layer_name] ? [dict get $kept $layer_name] : {}}]
    set rects  [expr {[dict exists $layers $layer_name] ? [dict get $layers $layer_name] : {}}]
    foreach entry $entries {
        foreach rect $rects {
            if {[overlaps $rect [lindex $entry 0]] && [lsearch -exact $others $rect] < 0} {
                incr crowded
            }
        }
    }
}
if {$crowded > 0} {
    error "views: $crowded obstructions left in pin windows"
}

set text "  OBS\n"
dict for {layer_name rects} $layers {
    append text "    LAYER $layer_name ;\n"
    foreach rect $rects {
        append text "     RECT  [join [lmap value $rect {expr {double($value) / $dbu}}] { }] ;\n"
    }
}
append text "  END\n"

# The top row of tiles is placed at MX, which the macro must allow.
set lef [string map [list "\n  OBS\n$obstructions\n  END\n" "\n$text"] $raw]
if {![regsub {(\n  SIZE [^\n]*\n)} $lef "\\1  SYMMETRY X Y ;\n" lef]} {
    error "views: no SIZE line in the abstract"
}
set channel [open $views/$top.lef w]
puts -nonewline $channel $lef
close $channel
file delete $views/$top.raw.lef
puts [format "views: %d pin windows, %d obstructions cut, %d shapes of other nets kept in them" \
          [llength [concat {*}[dict values $windows]]] $cut $kept_count]
