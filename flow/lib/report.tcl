# ============================================================================
# report.tcl : stage reports and the summary line of each scene
# ============================================================================
# Each stage leaves reports/<stage>.timing.rpt and appends its figures to
# reports/summary.tsv, one line a scene.

proc flow::report_stage {stage} {
    set file $flow::build/reports/$stage.timing.rpt
    set summary $flow::build/reports/summary.tsv
    lassign [flow::utilization] count area percent

    set out [open $file w]
    puts $out "$stage of $flow::block: $count cells, [format %.1f $area] um2, [format %.1f $percent]% of the core"
    close $out

    if {![file exists $summary]} {
        set out [open $summary w]
        puts $out "stage\tscene\tsetup_ns\ttns_ns\thold_ns\thold_tns_ns\tcells\tarea_um2\tutilization_pct"
        close $out
    }
    set out [open $summary a]
    foreach scene [flow::scenes] {
        set wns [worst_slack -max -scene $scene]
        set tns [total_negative_slack -max -scene $scene]
        set whs [worst_slack -min -scene $scene]
        set ths [total_negative_slack -min -scene $scene]
        puts $out [format "%s\t%s\t%.3f\t%.2f\t%.3f\t%.2f\t%d\t%.1f\t%.1f" \
            $stage $scene $wns $tns $whs $ths $count $area $percent]
        puts [format "%-10s %-18s WNS %8.3f  TNS %10.2f  hold WNS %8.3f" $stage $scene $wns $tns $whs]
        report_checks -scenes $scene -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $file
        report_checks -scenes $scene -path_delay min -group_path_count 3 -digits 3 >> $file
    }
    close $out

    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_design_area >> $file
}
