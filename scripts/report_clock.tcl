# ------------------------------------------------------------------------------
# report_clock.tcl  Clock insertion delay, skew and sink slew of a stage
# ------------------------------------------------------------------------------
# Run by the router on a stage database with a built tree (CHECK_DB), at
# both corners. The latency of a register is the mean of its early and late
# arrival of the rising clock edge. A register without a propagated arrival,
# or a figure that cannot be measured, fails the run; so does a figure over
# the limits below.
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl

set ::env(FLOW_BUILD) [file dirname $::env(CHECK_DB)]
set ::clock_tree_built 1
load_stage_scenes [file tail $::env(CHECK_DB)]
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
# Registers on port paths within 30 ps of the mean latency at every corner,
# and clock pin slew within 60 ps at the slower one.
set clock          clk
set port_spread_ps 30.0
set sink_slew_ps   60.0
set skip_ports     {clk scan_en test_mode scan_in*}

# ==============================================================================
# Registers
# ==============================================================================
set registers {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $cell -filter "name == GCLK"]]} {
        continue
    }
    lappend registers [get_full_name $pin]
}
if {![llength $registers]} {
    error "report_clock: no register clock pins"
}

set port_registers {}
foreach port [get_ports -quiet * -filter "direction == input"] {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $skip_ports {
        if {[string match $pattern $name]} {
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
        if {[get_property $pin is_port]} {
            continue
        }
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}
if {![dict size $port_registers]} {
    error "report_clock: no registers on port paths"
}

# ==============================================================================
# Latency by scene
# ==============================================================================
set misses {}
set lines  {}
set head   "($clock ^) r "
foreach scene {slow fast} {
    set latencies {}
    foreach name $registers {
        set pin [get_pins $name]
        with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "report_clock: no propagated arrival of $clock at $name in scene $scene"
        }
        dict set latencies $name [expr {($early + $late) / 2.0}]
    }
    set values [dict values $latencies]
    set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low    [tcl::mathfunc::min {*}$values]
    set high   [tcl::mathfunc::max {*}$values]

    set spread 0.0
    set spread_register ""
    dict for {name latency} $latencies {
        set cell [get_full_name [get_cells -of_objects [get_pins $name]]]
        if {[dict exists $port_registers $cell] && abs($latency - $mean) > $spread} {
            set spread [expr {abs($latency - $mean)}]
            set spread_register $cell
        }
    }

    lappend lines [format "latency_min_ps_%s        %8.1f" $scene $low]
    lappend lines [format "latency_mean_ps_%s       %8.1f" $scene $mean]
    lappend lines [format "latency_max_ps_%s        %8.1f" $scene $high]
    lappend lines [format "skew_ps_%s               %8.1f" $scene [expr {$high - $low}]]
    lappend lines [format "port_spread_ps_%s        %8.1f  %s" $scene $spread $spread_register]
    if {$spread > $port_spread_ps} {
        lappend misses [format "%s: a port register lies %.1f ps from the mean latency, over %.0f" $scene $spread $port_spread_ps]
    }
}

# The timer gives the worst slew over both corners.
set slew_worst 0.0
foreach name $registers {
    set slew_worst [expr {max($slew_worst, [get_property [get_pins $name] slew_max])}]
}
lappend lines [format "sink_slew_max_ps          %8.1f" $slew_worst]
if {$slew_worst > $sink_slew_ps} {
    lappend misses [format "clock pin slew %.1f ps, over %.0f" $slew_worst $sink_slew_ps]
}
lappend lines [format "registers                 %8d" [llength $registers]]
lappend lines [format "port_registers            %8d" [dict size $port_registers]]

# ==============================================================================
# Report and verdict
# ==============================================================================
set stage  [file rootname [file tail $::env(CHECK_DB)]]
set report [report_file $stage.clock.rpt]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
if {![file size $report]} {
    error "report_clock: $report is empty"
}
puts [join $lines \n]
foreach miss $misses {
    puts "MISS $miss"
}
if {[llength $misses]} {
    error "report_clock: [llength $misses] misses"
}
