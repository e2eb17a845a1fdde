# Stage reports

proc report_stage {stage} {
    set reports $::env(RESULTS)/reports
    file mkdir $reports
    set file $reports/$stage.rpt
    close [open $file w]

    estimate_parasitics -placement

    # Area and utilization
    tee -file $file -append {report_design_area}
    tee -file $file -append {report_cell_usage}

    # Slack by corner
    set channel [open $file a]
    puts $channel [format "%-8s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach corner {slow fast} {
        puts $channel [format "%-8s %10.3f %10.3f %10.3f %10.3f" $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
    close $channel
    tee -file $file -append {report_worst_slack -max -digits 3}
    tee -file $file -append {report_tns -max -digits 3}
    tee -file $file -append {report_worst_slack -min -digits 3}
    tee -file $file -append {report_tns -min -digits 3}

    # Paths and design rules
    report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
        -digits 3 > $reports/$stage.setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -digits 3 > $reports/$stage.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.drv.rpt
}
