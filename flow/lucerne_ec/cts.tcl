# Top-level clock tree, then timing repair against the built tree

source flow/lucerne_ec/views.tcl
source flow/lucerne_ec/settings.tcl
set results $::env(RESULTS)
read_db $results/place.odb
source flow/common/constraints.tcl
source flow/common/rc.tcl
source flow/common/layers.tcl
source flow/common/hooks.tcl
source flow/common/sram_clock.tcl

# SRAM clocks
# A grade that sets SRAM_CLOCK_LEAD clocks each SRAM that far ahead of its
# read registers (flow/common/sram_clock.tcl), once the tree is built;
# release 1.0 leaves the SRAMs where the tree builder puts them.
# The top's own lead, where a grade sets one, wins.
set sram_clock_lead [expr {[info exists ::env(SRAM_CLOCK_LEAD)] ? $::env(SRAM_CLOCK_LEAD) : ""}]
if {[info exists ::env(TOP_SRAM_CLOCK_LEAD)]} {
    set sram_clock_lead $::env(TOP_SRAM_CLOCK_LEAD)
}

set block [ord::get_db_block]

# Clock tree
# The sinks are the top's registers and clock gates, the four delay-line
# SRAMs and the clk pins of the four partitions. A partition's pin counts with
# the insertion delay of its timing view, so the tree reaches it that much
# earlier than the registers around it.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
report_clock_skew -digits 3 > $results/reports/cts.skew.rpt

# Constraints again
# The port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read once more with the tree.
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
if {$sram_clock_lead ne ""} {
    attach_sram_clocks $sram_clock_lead $sram_clock_distance $sram_clock_buffer
}
report_sram_clocks $results/reports/cts.sram_clock.rpt

# Repair
estimate_parasitics -placement
# Sign-off's extraction read up to 24% more slew and 2% more load than this
# estimate at the delay-line SRAMs' pins, so slew and load are repaired with
# a 30% margin.
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# Hold repair may leave a weak delay cell driving an SRAM pin (0.63 ns of
# slew at a delay-line A_REN against 0.595), so slew is repaired once more.
repair_design -slew_margin 30 -cap_margin 30

# Legalize
detailed_placement
improve_placement
global_connect
check_placement -verbose -report_file_name $results/reports/cts_legality.rpt

# Reports
source flow/common/reports.tcl
report_stage cts
source flow/lucerne_ec/clock_report.tcl
report_clock_arrivals $results/reports/cts.latency.rpt

write_db $results/cts.odb
write_def $results/cts.def
write_sdc -no_timestamp $results/cts.sdc
