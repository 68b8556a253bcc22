# ------------------------------------------------------------------------------
# grade.tcl  Values of the speed grade named by JLTE_GRADE
# ------------------------------------------------------------------------------
# The grade comes from a Tcl variable of sign-off's mode or from the
# environment that make sets. A missing grade is an error, so that no
# session falls back to another grade's period.
if {[info exists ::JLTE_GRADE]} {
    set grade_name $::JLTE_GRADE
} elseif {[info exists ::env(JLTE_GRADE)]} {
    set grade_name $::env(JLTE_GRADE)
} else {
    error "grade.tcl: JLTE_GRADE is not set"
}

set grade_file    constraints/grades/$grade_name.toml
set grade_channel [open $grade_file]
set grade_lines   [split [read $grade_channel] "\n"]
close $grade_channel

array unset ::grade
foreach grade_line $grade_lines {
    regsub {#.*$} $grade_line {} grade_line
    if {[string trim $grade_line] eq ""} {
        continue
    }
    if {![regexp {^\s*([a-z0-9_]+)\s*=\s*([0-9.]+)\s*$} $grade_line -> grade_key grade_value]} {
        error "grade.tcl: $grade_file: cannot read '$grade_line'"
    }
    set ::grade($grade_key) $grade_value
}
set ::grade(name) $grade_name
