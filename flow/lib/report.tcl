# slack by corner, skew and area, for the run records
proc stage_summary {path} {
    set out [open $path w]
    foreach scene [sta::scenes] {
        set name [$scene name]
        foreach side {max min} label {setup hold} {
            puts $out [format "%-6s %-5s wns %8.3f tns %10.3f" $name $label \
                [worst_slack -$side -scene $name] [total_negative_slack -$side -scene $name]]
        }
    }
    close $out
    report_clock_skew -setup >> $path
    report_clock_skew -hold >> $path
    report_design_area >> $path
    report_checks -path_delay max -group_path_count 5 -format end >> $path
    report_checks -path_delay min -group_path_count 5 -format end >> $path
    report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} >> $path
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
}
