# ------------------------------------------------------------------------------
# check_flow.tcl  Constraint, macro and supply checks of a placed block
# ------------------------------------------------------------------------------
# Run by the router on a stage database with one mode's constraints. Faults
# found here raise an error; the constraint warnings that the session prints
# are judged from its log by check_log.sh.
source flow/common/kit.tcl
source flow/common/stage.tcl

set mode_sdc $::env(CHECK_SDC)
set database $::env(CHECK_DB)

read_kit_libs
read_db $database
set_kit_rules
read_sdc $mode_sdc

set faults {}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Constraints
# ==============================================================================
check_setup -verbose

# ==============================================================================
# Supplies
# ==============================================================================
# Every supply pin of every cell sits on a supply net, and each supply net
# is one connected grid.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        lappend faults "no supply net $net"
        continue
    }
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "supply net $net: $message"
    }
}

# ==============================================================================
# Macros
# ==============================================================================
# Each macro is placed inside the core, on the manufacturing grid, and
# overlaps no other macro.
set grid   [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend faults "macro $name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] < 0} {
            continue
        }
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend faults "macros $name and [$other getName] overlap"
        }
    }
}

# ==============================================================================
# Verdict
# ==============================================================================
puts "check_flow: [llength $macros] macros, [llength $faults] faults"
foreach fault $faults {
    puts "FAULT $fault"
}
if {[llength $faults]} {
    error "check_flow: [llength $faults] faults in $database"
}
