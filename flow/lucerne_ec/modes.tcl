# Timing of the placed top in one sign-off mode, from that mode's constraints

source flow/lucerne_ec/views.tcl
set results $::env(RESULTS)
read_db $results/place.odb
source flow/common/constraints.tcl
source flow/common/rc.tcl

set block [ord::get_db_block]
set mode [file rootname [file tail $::env(SDC)]]

source flow/lucerne_ec/paths.tcl
set summary $results/reports/place_$mode.rpt
close [open $summary w]
estimate_parasitics -placement
set channel [open $summary a]
puts $channel [format "%-8s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner {slow fast} {
    puts $channel [format "%-8s %10.3f %10.3f %10.3f %10.3f" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $channel
report_failing_paths $results/reports/place_${mode}_paths.rpt $summary \
    "Failing setup endpoints at the slow corner in $mode, by cause ($band_timing)"
