# ------------------------------------------------------------------------------
# cts.tcl  Top clock trees, timing repair and detailed placement
# ------------------------------------------------------------------------------
source $::env(FLOW_HOOKS)
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/guide.tcl
source flow/common/report.tcl
source flow/jlte_top/setup.tcl

# ==============================================================================
# Clock network queries
# ==============================================================================
proc ungated_from_port {net port} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver [stage_driver $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return 0
        }
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "NULL"} {
            return 0
        }
        set net $input
    }
    return 0
}

proc stage_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc late_rise {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp {\(clk \^\) r [0-9.-]+:([0-9.-]+)} $text -> late]} {
        error "cts: no arrival of clk at [get_full_name $pin]"
    }
    return $late
}

proc clock_mean {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock $clock] {
        set cell [get_cells -of_objects $pin]
        if {[llength [get_pins -quiet -of_objects $cell -filter "name == GCLK"]]} {
            continue
        }
        with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
        if {[regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
            set sum [expr {$sum + ($early + $late) / 2.0}]
            incr count
        }
    }
    if {!$count} {
        error "cts: no register of $clock has an arrival"
    }
    return [expr {$sum / $count}]
}

proc stage_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# ==============================================================================
# Sessions
# ==============================================================================
# The router applies the reference pins of the port budgets only where the
# constraints are read for the first time in a session. The script therefore
# runs twice: the first session builds the trees and saves them, and starts
# the second, which reads the constraints with the trees built and repairs.
if {![info exists ::env(TOP_CTS_REPAIR)]} {
    load_top_scenes 3_place.odb
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_wire_rc -clock -layer $clock_wire_layer
    set_dont_touch [get_cells $mode_cells]
    set block [ord::get_db_block]

    # Clock gates
    lassign [place_gates_at_registers $clock_gates] gate_count gate_move
    puts [format "cts: %d clock gates moved by %.1f um on average" $gate_count $gate_move]
    detailed_placement

    # SRAM clock pins
    # Taken off the clock here and joined to the register tree below.
    set sram_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} {
            continue
        }
        set pin [$inst findITerm $sram_clock_pin]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            error "cts: [$inst getName] has no connected pin $sram_clock_pin"
        }
        lappend sram_pins $pin
        $pin disconnect
    }
    if {[llength $sram_pins] != 4} {
        error "cts: [llength $sram_pins] SRAM clock pins found, expected 4"
    }

    # Clock trees
    # clk with the tiles on it, aclk below the divider's clock mux, and tck.
    # A release may let the leaves drive slower edges, so that fewer of them
    # are needed.
    if {$::release(clock_slew_aim_ps) > 0} {
        set_max_transition $::release(clock_slew_aim_ps) -clock_path [all_clocks]
    }
    clock_tree_synthesis \
        -root_buf      $clock_root_buffer \
        -buf_list      $clock_buffers \
        -max_skew      $clock_max_skew \
        -max_sink_slew $clock_sink_slew
    set_propagated_clock [all_clocks]

    # SRAMs on the register tree
    # A leaf net qualifies when every cell between it and the clk port is a
    # buffer or an inverter, so that no clock gate or the divider lies on its
    # way. Each SRAM gets a leaf buffer of its own, beside that of the
    # qualifying register nearest to its clock pin, since its pin alone loads
    # a leaf as much as 25 registers.
    set leaf_ok {}
    foreach pin $sram_pins {
        set pin_x [[$pin getBBox] xCenter]
        set pin_y [[$pin getBBox] yCenter]
        set best ""
        foreach inst [$block getInsts] {
            set clock [$inst findITerm CLK]
            if {$clock eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [$inst isBlock]} {
                continue
            }
            set net [$clock getNet]
            if {$net eq "NULL"} {
                continue
            }
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best ne "" && $distance >= $nearest} {
                continue
            }
            set key [$net getName]
            if {![dict exists $leaf_ok $key]} {
                dict set leaf_ok $key [ungated_from_port $net clk]
            }
            if {[dict get $leaf_ok $key]} {
                set best $net
                set nearest $distance
            }
        }
        if {$best eq ""} {
            error "cts: no ungated clk leaf net for [[$pin getInst] getName]"
        }
        set leaf_buffer [stage_driver $best]
        set parent [[$leaf_buffer findITerm A] getNet]
        $pin connect $parent
        insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins [[$pin getInst] getName]/$sram_clock_pin] \
            -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
            -buffer_name sram_clock -net_name sram_clock
        puts [format "cts: %s beside %s on %s, its register %.1f um away" \
                  [[$pin getInst] getName] [$leaf_buffer getName] [$parent getName] [ord::dbu_to_microns $nearest]]
    }

    # The tree is evened out with the SRAMs as its new sinks.
    rebalance_clock_tree $clock_max_skew

    # Divider on the trunk
    # The builder clocks the divider flop at a leaf, so aclk's registers come
    # its clock-to-output, the mux and the aclk tree later than clk's, and hold
    # repair would pad every path from clk to aclk by that much. The flop is
    # therefore moved up the clk tree to the trunk net whose arrival brings the
    # mean of aclk's registers to that of clk's. In shift mode clk reaches the
    # aclk tree through the mux's other input, which the builder has already
    # balanced as a sink of its own.
    set trunk_nets {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set output [stage_output $inst]
        if {$output ne "NULL" && [ungated_from_port $output clk]} {
            lappend trunk_nets [list [get_pins [$inst getName]/Y] $output]
        }
    }
    # A buffer beside the flop keeps the slew at its clock pin sharp at the end
    # of a long trunk wire; the buffer's input moves from net to net.
    set divider_buffer [insert_buffer -buffer_cell $divider_buffer_cell \
        -load_pins [get_pins $divider_flop/CLK] -buffer_name divider_clock -net_name divider_clock]
    set divider_pin [[$block findInst [get_full_name $divider_buffer]] findITerm A]
    estimate_parasitics -placement
    set first_offset [expr {[clock_mean aclk] - [clock_mean clk]}]
    set offset $first_offset
    set best_offset $offset
    set best_net [$divider_pin getNet]
    # The trunk's levels lie some 40 ps apart and the flop's new wire shifts
    # them, so the choice is made again from where the first one landed. The
    # target is an arrival at a trunk driver, so it counts from the driver of
    # the buffer's present net and leaves the wire to the buffer out.
    for {set round 0} {$round < 4 && abs($offset) > 15.0} {incr round} {
        set driver [stage_driver [$divider_pin getNet]]
        set target [expr {[late_rise [get_pins [$driver getName]/Y]] - $offset}]
        set trunk ""
        foreach entry $trunk_nets {
            lassign $entry pin net
            set arrival [late_rise $pin]
            if {$trunk eq "" || abs($arrival - $target) < abs($trunk_arrival - $target)} {
                set trunk $net
                set trunk_arrival $arrival
            }
        }
        $divider_pin disconnect
        $divider_pin connect $trunk
        estimate_parasitics -placement
        set offset [expr {[clock_mean aclk] - [clock_mean clk]}]
        if {abs($offset) < abs($best_offset)} {
            set best_offset $offset
            set best_net $trunk
        }
    }
    if {[$divider_pin getNet] ne $best_net} {
        $divider_pin disconnect
        $divider_pin connect $best_net
        estimate_parasitics -placement
    }
    set_dont_touch $divider_buffer
    puts [format "cts: aclk came %.1f ps after clk; the divider on %s brings it to %+.1f ps" \
              $first_offset [$best_net getName] $best_offset]

    write_db [stage_file 4_cts.tree.odb]
    set ::env(TOP_CTS_REPAIR) 1
    exec [info nameofexecutable] -no_init -no_splash -threads $::env(FLOW_THREADS) -exit [info script] \
        >@ stdout 2>@ stderr
    exit
}

# ==============================================================================
# Port budgets from the built tree
# ==============================================================================
set ::clock_tree_built 1
load_top_scenes 4_cts.tree.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_touch [get_cells $mode_cells]
estimate_parasitics -placement
report_stage_timing 4_cts.tree

# ==============================================================================
# Timing repair
# ==============================================================================
# Scan enable and test mode are held constant in every mode but shift, and
# repair would leave their nets unbuffered there.
repair_design_with_case_ports
repair_setup
repair_hold_missed $hold_margin

# ==============================================================================
# Detailed placement
# ==============================================================================
detailed_placement
check_placement -verbose

# ==============================================================================
# Reports and database
# ==============================================================================
estimate_parasitics -placement
report_stage_timing 4_cts
report_clock_skew > [report_file 4_cts.skew.rpt]
save_stage 4_cts
