# ------------------------------------------------------------------------------
# synth.tcl  Synthesis of one block to ASAP7 cells
# ------------------------------------------------------------------------------
# Every setting comes from the environment that the Makefile exports.

set_thread_count $env(SYNTH_THREADS)

# ==============================================================================
# Kit
# ==============================================================================
foreach lib $env(KIT_LIBS) {
    read_liberty $lib
}
foreach lef $env(KIT_LEFS) {
    read_lef $lef
}
set_dont_use $env(KIT_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ==============================================================================
# Design
# ==============================================================================
# Registers keep their names and polarity, so that equivalence and the RTL
# check of sign-off pair them one to one with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set parameters {}
foreach assignment $env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
# Hardened partitions stay instances without a body; their timing comes
# from the Liberty views in KIT_LIBS when these are given.
set boxes {}
if {[info exists env(SYNTH_BLACKBOXES)]} {
    foreach module $env(SYNTH_BLACKBOXES) {
        lappend boxes -blackbox $module
    }
}
read_rtl -top $env(SYNTH_TOP) {*}$parameters {*}$boxes {*}$env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# ==============================================================================
# Build
# ==============================================================================
synthesize -stages $env(SYNTH_STAGES)
write_netlist $env(SYNTH_NETLIST)

# ==============================================================================
# Reports
# ==============================================================================
set reports $env(SYNTH_REPORTS)
report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
report_estimate > $reports/synth_estimate.rpt
report_checks -path_count 20 -group_path_count 5 > $reports/synth_paths.rpt
