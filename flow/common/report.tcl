# ------------------------------------------------------------------------------
# report.tcl  Timing and design reports of a flow stage
# ------------------------------------------------------------------------------

# Setup and hold summaries over all scenes and by scene, the worst paths and
# the electrical violators.
proc report_stage_timing {stage} {
    set summary [report_file $stage.summary.rpt]
    set channel [open $summary w]
    puts $channel [format "setup_wns_ps %.1f" [worst_slack -max]]
    puts $channel [format "setup_tns_ps %.1f" [total_negative_slack -max]]
    puts $channel [format "hold_wns_ps %.1f"  [worst_slack -min]]
    set scenes [lmap scene [sta::scenes] {$scene name}]
    if {[llength $scenes] > 1} {
        foreach scene $scenes {
            puts $channel [format "setup_wns_ps_%s %.1f" $scene [worst_slack -max -scene $scene]]
            puts $channel [format "hold_wns_ps_%s %.1f"  $scene [worst_slack -min -scene $scene]]
        }
    }
    close $channel
    puts [read [open $summary]]

    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
        > [report_file $stage.setup.rpt]
    report_checks -path_delay min -group_path_count 10 \
        > [report_file $stage.hold.rpt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > [report_file $stage.electrical.rpt]
}
