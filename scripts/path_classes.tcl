# ------------------------------------------------------------------------------
# path_classes.tcl  Worst tile paths by class at one stage
# ------------------------------------------------------------------------------
# Run by the router with CHECK_DB, CHECK_REPORT, KIT_LIBS and KIT_DONT_USE
# set, and CHECK_SPEF for a routed stage. A class that matches no path
# fails the run, so that a renamed register cannot hide its class.
source flow/common/kit.tcl
source flow/jlte_tile/setup.tcl

read_kit_libs
read_db $::env(CHECK_DB)
set_kit_rules
if {[info exists ::env(CHECK_SPEF)]} {
    set ::clock_tree_built 1
}
read_sdc $block_sdc

# ==============================================================================
# Parasitics
# ==============================================================================
if {[info exists ::env(CHECK_SPEF)]} {
    set_propagated_clock [all_clocks]
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}

# ==============================================================================
# Classes
# ==============================================================================
# Each class names its start and end points. The load response passes four
# register stages on its way to the bin counters, each a class of its own.
set classes {
    "reset input fan-out"            {-from {rst_n}}
    "skew counter to fabric request" {-from {g_thread*.u_sequencer.counter* g_thread*.u_sequencer.expired*}
                                      -to   {u_fabric_port.request_*}}
    "load response to capture"       {-from {u_fabric_port.response_*} -to {u_capture.*}}
    "capture to CAM"                 {-from {u_capture.*} -to {u_cam.*}}
    "CAM to bin counters"            {-from {u_cam.*} -to {u_bin_counters.*}}
    "CAM, other"                     {-to {u_cam.*}}
    "drain"                          {-from {u_bin_counters.drn_*}}
    "any path"                       {}
}

proc class_objects {patterns} {
    set objects {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {[llength $ports]} {
            lappend objects {*}$ports
        } else {
            lappend objects {*}[get_cells -quiet $pattern]
        }
    }
    return $objects
}

set lines {}
set reports ""
foreach {name selection} $classes {
    set arguments {}
    foreach {option patterns} $selection {
        set objects [class_objects $patterns]
        if {![llength $objects]} {
            error "path_classes: $name: nothing matches $patterns"
        }
        lappend arguments $option $objects
    }
    with_output_to_variable text {
        report_checks -path_delay max {*}$arguments -format full_clock_expanded -digits 1
    }
    if {![regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        error "path_classes: $name: no path"
    }
    regexp {Startpoint: (\S+)} $text -> start
    regexp {Endpoint: (\S+)} $text -> end
    lappend lines [format "%-32s %8.1f ps  %s -> %s" $name $slack $start $end]
    append reports "# $name\n$text\n"
}

set channel [open $::env(CHECK_REPORT) w]
puts $channel [join $lines \n]
puts $channel ""
puts $channel $reports
close $channel
puts [join $lines \n]
