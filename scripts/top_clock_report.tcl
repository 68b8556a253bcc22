# ------------------------------------------------------------------------------
# top_clock_report.tcl  Top clock latency, skew and tile balance
# ------------------------------------------------------------------------------
# Run by the router on a top stage database with built trees (CHECK_DB), at
# both corners of functional mode. A register's latency is the mean of its
# early and late arrival of the rising edge. A tile's latency is the arrival
# at its clock pin plus the insertion delay that its timing view gives for
# the slew there. The divider flop is reported on its own line, since it
# hangs on the trunk on purpose. A register or pin without a propagated
# arrival, a view without an insertion delay, or a figure over its limit
# fails the run. The report goes to the stage's reports folder unless
# CHECK_REPORT names another file.
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/jlte_top/setup.tcl

set ::env(FLOW_BUILD) [file dirname $::env(CHECK_DB)]
set ::clock_tree_built 1
load_top_scenes [file tail $::env(CHECK_DB)]
set_propagated_clock [all_clocks]

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# ==============================================================================
# Limits
# ==============================================================================
# Registers on port paths within 5% of the period of the mean latency, or
# 30 ps where that is more, and clock pin slew within 60 ps. Tiles and SRAMs
# are held to the same spread against the mean of the core clock.
set spread_share   0.05
set spread_floor   30.0
set sink_slew_ps   60.0
set clocks         {clk aclk tck}
set skip_ports     {clk tck scan_en test_mode scan_in* rst_n arst_n trst_n}
set views          [dict create slow jlte_tile_SS.lib fast jlte_tile_FF.lib]

# ==============================================================================
# Insertion delay of the tile view
# ==============================================================================
# The rise table of max_clock_tree_path on the clock pin, with its slew
# index, as {slews delays}.
proc view_insertion {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set at [string first {pin("clk")} $text]
    if {$at < 0} {
        error "top_clock_report: no clock pin in $file"
    }
    set text [string range $text $at end]
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        error "top_clock_report: no max_clock_tree_path on the clock pin in $file"
    }
    set channel [open $file]
    set library [read $channel]
    close $channel
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
    if {![regexp $pattern $library -> index]} {
        error "top_clock_report: no index of $template in $file"
    }
    return [list [split $index ,] [split $values ,]]
}

proc interpolate {table x} {
    lassign $table xs ys
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set x1 [lindex $xs $i]
        if {$x <= $x1 || $i == [llength $xs] - 1} {
            set x0 [lindex $xs [expr {$i - 1}]]
            set y0 [lindex $ys [expr {$i - 1}]]
            set y1 [lindex $ys $i]
            return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
        }
    }
}

# ==============================================================================
# Arrivals
# ==============================================================================
# Early and late arrival of a clock's rising edge at a pin, or an error.
proc rise_arrival {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "top_clock_report: no propagated arrival of $clock at [get_full_name $pin] in scene $scene"
    }
    return [list $early $late]
}

# The clock whose rising edge reaches a pin first in the report.
proc pin_clock {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp {\((\w+) \^\) r [0-9.-]+:[0-9.-]+} $text -> clock]} {
        return $clock
    }
    return ""
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ==============================================================================
# Registers by clock
# ==============================================================================
set block [ord::get_db_block]
set register_pins {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $cell -filter "name == GCLK"]]} {
        continue
    }
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [$inst isBlock]} {
        continue
    }
    set clock [pin_clock $pin slow]
    if {$clock eq ""} {
        error "top_clock_report: no clock reaches [get_full_name $pin]"
    }
    if {[get_full_name $cell] eq $divider_flop} {
        set divider_pin [get_full_name $pin]
        continue
    }
    dict lappend register_pins $clock [get_full_name $pin]
}
if {![info exists divider_pin]} {
    error "top_clock_report: no clock pin of the divider flop $divider_flop"
}
foreach clock $clocks {
    if {![dict exists $register_pins $clock]} {
        error "top_clock_report: no register clock pins of $clock"
    }
}

# Registers on paths from inputs and to outputs, the clock and test ports
# aside
set port_registers {}
foreach port [get_ports -quiet * -filter "direction == input"] {
    set skip 0
    foreach pattern $skip_ports {
        if {[string match $pattern [get_full_name $port]]} {
            set skip 1
        }
    }
    if {$skip} {
        continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {![get_property $pin is_port]} {
            dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
}

# ==============================================================================
# Latency, skew and spread by clock and scene
# ==============================================================================
set lines  {}
set misses {}
set core_mean  {}
set clock_mean {}
foreach scene {slow fast} {
    foreach clock $clocks {
        set period  [get_property [get_clocks $clock] period]
        set limit   [expr {max($spread_share * $period, $spread_floor)}]
        set latencies {}
        foreach name [dict get $register_pins $clock] {
            lassign [rise_arrival [get_pins $name] $clock $scene] early late
            dict set latencies $name [expr {($early + $late) / 2.0}]
        }
        set values [dict values $latencies]
        set average [mean $values]
        dict set clock_mean $scene $clock $average
        if {$clock eq "clk"} {
            dict set core_mean $scene $average
        }
        set spread 0.0
        set worst  "-"
        set count  0
        dict for {name latency} $latencies {
            set cell [get_full_name [get_cells -of_objects [get_pins $name]]]
            if {![dict exists $port_registers $cell]} {
                continue
            }
            incr count
            if {abs($latency - $average) > $spread} {
                set spread [expr {abs($latency - $average)}]
                set worst $cell
            }
        }
        lappend lines [format "%-5s %-4s registers %5d  latency %6.1f %6.1f %6.1f  skew %6.1f  port registers %5d  spread %5.1f (limit %5.1f) %s" \
            $clock $scene [llength $values] [tcl::mathfunc::min {*}$values] $average \
            [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
            $count $spread $limit $worst]
        if {$spread > $limit} {
            lappend misses [format "%s %s: port register %s lies %.1f ps from the mean latency, over %.1f" $clock $scene $worst $spread $limit]
        }
    }
}

# ==============================================================================
# Divider and aclk against the core clock
# ==============================================================================
# The divider flop hangs on the clk trunk, ahead of the leaves, so that the
# mean of aclk's registers meets that of clk's. Its own latency is therefore
# no skew of the tree, and aclk's offset is held to the tiles' limit.
set core_limit [expr {max($spread_share * [get_property [get_clocks clk] period], $spread_floor)}]
foreach scene {slow fast} {
    lassign [rise_arrival [get_pins $divider_pin] clk $scene] early late
    set offset [expr {[dict get $clock_mean $scene aclk] - [dict get $core_mean $scene]}]
    lappend lines [format "%-16s %-4s pin %6.1f  aclk mean %6.1f  from the core mean %+6.1f" \
        divider $scene [expr {($early + $late) / 2.0}] [dict get $clock_mean $scene aclk] $offset]
    if {abs($offset) > $core_limit} {
        lappend misses [format "aclk %s: mean latency %.1f ps from the core mean, over %.1f" $scene $offset $core_limit]
    }
}

# ==============================================================================
# Tiles and SRAMs against the core clock
# ==============================================================================
foreach scene {slow fast} {
    set table [view_insertion [file join $::env(TILE_VIEWS) [dict get $views $scene]]]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni [list $tile_master $sram_master]} {
            continue
        }
        set pin [get_pins [$inst getName]/clk]
        lassign [rise_arrival $pin clk $scene] early late
        set arrival [expr {($early + $late) / 2.0}]
        if {$master eq $tile_master} {
            set slew [get_property $pin slew_max]
            set latency [expr {$arrival + [interpolate $table $slew]}]
        } else {
            set latency $arrival
        }
        set offset [expr {$latency - [dict get $core_mean $scene]}]
        lappend lines [format "%-16s %-4s pin %6.1f  latency %6.1f  from the core mean %+6.1f" \
            [$inst getName] $scene $arrival $latency $offset]
        if {abs($offset) > $core_limit} {
            lappend misses [format "%s %s: latency %.1f ps from the core mean, over %.1f" [$inst getName] $scene $offset $core_limit]
        }
    }
}

# ==============================================================================
# Clock pin slew
# ==============================================================================
set slew_worst 0.0
set slew_pin   "-"
foreach clock $clocks {
    foreach name [dict get $register_pins $clock] {
        set slew [get_property [get_pins $name] slew_max]
        if {$slew > $slew_worst} {
            set slew_worst $slew
            set slew_pin $name
        }
    }
}
lappend lines [format "sink slew max %.1f ps at %s" $slew_worst $slew_pin]
if {$slew_worst > $sink_slew_ps} {
    lappend misses [format "clock pin slew %.1f ps at %s, over %.0f" $slew_worst $slew_pin $sink_slew_ps]
}

# ==============================================================================
# Report and verdict
# ==============================================================================
set stage  [file rootname [file tail $::env(CHECK_DB)]]
set report [report_file $stage.clock.rpt]
if {[info exists ::env(CHECK_REPORT)]} {
    set report $::env(CHECK_REPORT)
}
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
if {![file size $report]} {
    error "top_clock_report: $report is empty"
}
puts [join $lines \n]
foreach miss $misses {
    puts "MISS $miss"
}
if {[llength $misses]} {
    error "top_clock_report: [llength $misses] misses"
}
puts "top_clock_report: pass"
