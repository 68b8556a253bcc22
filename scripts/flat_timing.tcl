# ------------------------------------------------------------------------------
# flat_timing.tcl  Functional timing of the top with the tiles flat
# ------------------------------------------------------------------------------
# Run by the router with FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_TILE_NETLIST,
# FLAT_TILE_SPEF, FLAT_REPORT, KIT_LEFS, KIT_LIBS and KIT_LIBS_FAST set. The
# tile's netlist replaces its timing view in each of the eight instances,
# and each instance takes the tile's parasitics under its own path. Setup
# is judged at SS and hold at SS and FF in functional mode. A netlist that
# does not link, parasitics that do not annotate every loaded net, or a
# slack under its bound fails the run. The bounds are 0 unless
# FLAT_SETUP_BOUND_PS or FLAT_HOLD_BOUND_PS give others.
set_thread_count $::env(FLOW_THREADS)

# ==============================================================================
# Views and netlists
# ==============================================================================
foreach lef $::env(KIT_LEFS) {
    read_lef $lef
}
define_corners slow fast
foreach lib $::env(KIT_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(KIT_LIBS_FAST) {
    read_liberty -corner fast $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier jlte_top
source $::env(PLATFORM_DIR)/setRC.tcl

# The link keeps the hierarchy, so that each tile's parasitics can be read
# under its instance.
set tiles {}
for {set k 0} {$k < 8} {incr k} {
    set tile [get_cells -quiet u_tile$k]
    if {[llength $tile] != 1 || ![get_property $tile is_hierarchical]} {
        error "flat_timing: u_tile$k is not linked to the tile's netlist"
    }
    lappend tiles u_tile$k
}
puts "flat_timing: [llength [get_cells -hierarchical *]] cells with the eight tiles flat"

# ==============================================================================
# Constraints and parasitics
# ==============================================================================
# The tree is marked as built, so that the port budgets count from a
# register's clock arrival.
set ::clock_tree_built 1
read_sdc constraints/jlte_top_func.sdc
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLAT_TOP_SPEF)
    foreach tile $tiles {
        read_spef -corner $corner -path $tile $::env(FLAT_TILE_SPEF)
    }
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat_timing: the parasitic annotation report could not be read:\n$annotation"
}

# A driver whose net has no load has no wire to annotate, such as an unused
# carry output of an adder cell.
set loaded {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        error "flat_timing: unannotated driver $name not found"
    }
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
    set ports [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]]
    if {[llength $loads] || [llength $ports]} {
        lappend loaded $name
    }
}
puts [format "flat_timing: %d drivers unannotated, %d of them with loads; %d partly annotated" \
          $missing [llength $loaded] $partial]
if {[llength $loaded] + $partial > 0} {
    error "flat_timing: loaded nets without parasitics: [lrange $loaded 0 9]"
}

# ==============================================================================
# Port budgets from the top's own registers
# ==============================================================================
# The constraints count the fabric and AXI budgets from the mean clock
# arrival of every register in the session, here the tiles' too. The top's
# own session, as sign-off times it, sees only the top's registers, so the
# budgets are set again from the top register whose arrival lies closest
# to their mean at both corners.
proc top_reference_pin {clock} {
    if {[info commands ::clock_arrival::sinks] eq ""} {
        error "flat_timing: the constraints did not load the clock arrival procedures"
    }
    set gaps  {}
    set means {}
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set own [dict filter $pins script {pin time} {
            expr {![string match u_tile* [get_full_name $pin]]}
        }]
        if {![dict size $own]} {
            error "flat_timing: no register of the top's own on $clock at $corner"
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $own]] / [dict size $own]}]
        dict set means $corner [list $mean [dict size $own]]
        dict for {pin time} $own {
            dict lappend gaps $pin [expr {abs($time - $mean)}]
        }
    }
    if {[dict size $means] != 2} {
        error "flat_timing: $clock has register arrivals at [dict size $means] corners, not 2"
    }
    set ranked [lmap {pin gap} $gaps {list [tcl::mathfunc::max {*}$gap] [get_full_name $pin] $pin}]
    set best [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
    foreach corner [dict keys $means] {
        lassign [dict get $means $corner] mean count
        puts [format "flat_timing: %s budgets from %s, mean arrival of the top's %d registers %.1f ps at %s" \
                  $clock [lindex $best 1] $count $mean $corner]
    }
    return [lindex $best 2]
}

set fabric_outside [list -clock clk -reference_pin [top_reference_pin clk]]
set_input_delay  {*}$fabric_outside -max $fabric_delay $fabric_inputs
set_input_delay  {*}$fabric_outside -min 0             $fabric_inputs
set_output_delay {*}$fabric_outside -max $fabric_delay $fabric_outputs
set_output_delay {*}$fabric_outside -min 0             $fabric_outputs
set_output_delay {*}$fabric_outside -max $::grade(aclk_phase_ps) [get_ports aclk_phase]
set_output_delay {*}$fabric_outside -min 0                       [get_ports aclk_phase]

set axi_outside [list -clock aclk -reference_pin [top_reference_pin aclk]]
set_input_delay  {*}$axi_outside -max $axi_delay $axi_inputs
set_input_delay  {*}$axi_outside -min 0          $axi_inputs
set_output_delay {*}$axi_outside -max $axi_delay $axi_outputs
set_output_delay {*}$axi_outside -min 0          $axi_outputs

# ==============================================================================
# Slack
# ==============================================================================
set bounds [dict create setup 0.0 hold 0.0]
foreach {name variable} {setup FLAT_SETUP_BOUND_PS hold FLAT_HOLD_BOUND_PS} {
    if {[info exists ::env($variable)]} {
        if {![string is double -strict $::env($variable)]} {
            error "flat_timing: $variable is $::env($variable), not a number of ps"
        }
        dict set bounds $name $::env($variable)
        puts [format "flat_timing: %s slack bound %.1f ps" $name $::env($variable)]
    }
}

set lines {}
set misses {}
foreach {check corner} {max slow min slow min fast} {
    set wns [worst_slack -$check -scene $corner]
    set tns [total_negative_slack -$check -scene $corner]
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    lappend lines [format "%-5s %-4s wns %8.1f ps  tns %10.1f ps" $name $corner $wns $tns]
    if {$wns < [dict get $bounds $name]} {
        lappend misses [format "%s at %s misses by %.1f ps" $name $corner [expr {$wns - [dict get $bounds $name]}]]
    }
}

# Paths across the tile boundary, from the top's registers into the tiles'
# and back
set top_registers  {}
set tile_registers {}
foreach cell [all_registers -cells] {
    if {[string match u_tile* [get_full_name $cell]]} {
        lappend tile_registers $cell
    } else {
        lappend top_registers $cell
    }
}
set crossings {}
foreach {way from to} [list into $top_registers $tile_registers out_of $tile_registers $top_registers] {
    foreach {check corner} {max slow min slow min fast} {
        set name [expr {$check eq "max" ? "setup" : "hold"}]
        with_output_to_variable text {
            report_checks -path_delay $check -scene $corner -from $from -to $to -digits 1
        }
        if {![regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
            error "flat_timing: no $name path $way the tiles at $corner"
        }
        lappend lines [format "%-5s %-4s %-6s tiles wns %8.1f ps" $name $corner $way $slack]
        append crossings $text
    }
}

# Hold of the fabric inputs, whose budgets count from the top's registers
foreach corner {slow fast} {
    with_output_to_variable text {
        report_checks -path_delay min -scene $corner -from $fabric_inputs -digits 1
    }
    if {![regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        error "flat_timing: no hold path from the fabric inputs at $corner"
    }
    lappend lines [format "%-5s %-4s from   fab_ inputs wns %8.1f ps" hold $corner $slack]
    append crossings $text
}

set channel [open $::env(FLAT_REPORT) w]
puts $channel [join $lines \n]
puts $channel ""
puts $channel $annotation
puts $channel $crossings
foreach {check corner} {max slow min slow min fast} {
    with_output_to_variable text {
        report_checks -path_delay $check -scene $corner -group_path_count 3 -digits 1
    }
    puts $channel $text
}
close $channel
if {![file size $::env(FLAT_REPORT)]} {
    error "flat_timing: $::env(FLAT_REPORT) is empty"
}

puts [join $lines \n]
foreach miss $misses {
    puts "MISS $miss"
}
if {[llength $misses]} {
    error "flat_timing: [llength $misses] misses"
}
puts "flat_timing: pass"
