# Stage reports

# The view of setup or hold, where the stage's constraints define views
# (flow/common/constraints.tcl)
proc report_view {kind} {
    if {[info commands layout_view] ne ""} {
        layout_view $kind
    }
}

# Parasitics come from the placement, the global routes, or an extraction that
# the caller has already read.
proc report_stage {stage {parasitics placement}} {
    set reports $::env(RESULTS)/reports
    file mkdir $reports
    set file $reports/$stage.rpt
    close [open $file w]

    switch -- $parasitics {
        placement {
            estimate_parasitics -placement
        }
        global_routing {
            estimate_parasitics -global_routing
        }
        extracted {
        }
        default {
            error "report_stage: unknown parasitics $parasitics"
        }
    }

    # Area and utilization
    tee -file $file -append {report_design_area}
    tee -file $file -append {report_cell_usage}

    # Slack by corner, setup and hold each in its own view (layout_view)
    foreach kind {setup hold} {
        report_view $kind
        foreach corner {slow fast} {
            set worst($kind,$corner) [sta::worst_slack -[expr {$kind eq "setup" ? "max" : "min"}] -corner $corner]
            set total($kind,$corner) [sta::total_negative_slack -[expr {$kind eq "setup" ? "max" : "min"}] -corner $corner]
        }
    }
    set channel [open $file a]
    puts $channel [format "%-8s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach corner {slow fast} {
        puts $channel [format "%-8s %10.3f %10.3f %10.3f %10.3f" $corner \
            $worst(setup,$corner) $total(setup,$corner) $worst(hold,$corner) $total(hold,$corner)]
    }
    close $channel
    report_view setup
    tee -file $file -append {report_worst_slack -max -digits 3}
    tee -file $file -append {report_tns -max -digits 3}
    report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
        -digits 3 > $reports/$stage.setup.rpt
    report_view hold
    tee -file $file -append {report_worst_slack -min -digits 3}
    tee -file $file -append {report_tns -min -digits 3}
    report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -digits 3 > $reports/$stage.hold.rpt

    # Design rules
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.drv.rpt
}

# Grid estimate
# Static drop with the top feeding only the north ends of the TopMetal1
# straps, every net toggling at half the clock rate and cell power from the
# slow corner. Sign-off's run with the testbench's activity replaces it. Each
# wire piece's current goes to a file for the current density check.
proc report_grid {stage} {
    set reports $::env(RESULTS)/reports
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set top [[$block getDieArea] yMax]
    foreach {net volts} {VDD 1.2 VSS 0.0} {
        set sources [open $reports/${stage}_$net.vsrc w]
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box yMax] == $top} {
                    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                    set width [expr {double([$box getDX]) / $dbu}]
                    puts $sources "$x, [expr {$top / double($dbu) - $width / 2}], $width, $volts"
                }
            }
        }
        close $sources
    }
    set_power_activity -global -activity 0.5
    tee -file $reports/${stage}_ir.rpt {report_power -corner slow}
    foreach net {VDD VSS} {
        tee -file $reports/${stage}_ir.rpt -append [list analyze_power_grid -net $net -corner slow \
            -vsrc $reports/${stage}_$net.vsrc -enable_em -em_outfile $reports/${stage}_$net.current.csv]
    }
}
