# Partition routing: input diodes, global route, repair, antennas, detailed route, fill

source flow/common/libraries.tcl
source flow/ec_band/settings.tcl
set results $::env(RESULTS)
read_db $results/cts.odb
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
source flow/common/layers.tcl
source flow/common/hooks.tcl

set block [ord::get_db_block]

# Diodes at the inputs
# The top sees the partition through its abstract, which carries no antenna
# areas, so the top's wires into our input pins are judged against nothing.
# Each input net gets a diode next to its pin, before global routing.
set diode [[ord::get_db] findMaster $diode_cell]
set core [$block getCoreArea]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
        continue
    }
    lassign [$bterm getFirstPinLocation] placed x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode getHeight])}]
    regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ name
    set inst [odb::dbInst_create $block $diode diode_$name]
    [$inst findITerm A] connect [$bterm getNet]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr diodes
}
puts "input diodes: $diodes"
global_connect
detailed_placement

# Global route
# A route that still overflows stops the stage here, with its congestion
# report, before any time goes into detailed routing.
global_route -congestion_report_file $results/reports/route_congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
layout_view setup
repair_timing -setup -setup_margin $setup_margin
layout_view hold
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/route_congestion_repair.rpt
source flow/common/reports.tcl
report_stage global_route global_routing

# Antennas on the global routes
repair_antennas $diode_cell
check_antennas -report_file $results/reports/route_antenna_global.rpt

# Detailed route
# Signals stay on Metal2 to Metal5.
detailed_route -output_drc $results/reports/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -droute_end_iter $route_iterations -verbose 1

# Repair on the extracted routes
# Where ROUTED_REPAIR gives a setup and a hold margin, the routed design is
# repaired on its own extraction (repair_on_routes, with the router's
# settings) in the functional view, with scan_en and test_mode low. Hold in
# shift keeps the repair made on the global routes with both free. The
# derivative's partition read 0.26 to 0.38 ns worse once extracted than on
# its global routes, which the repairs there cannot see.
if {[info exists ::env(ROUTED_REPAIR)]} {
    lassign [split $::env(ROUTED_REPAIR) ,] routed_setup_margin routed_hold_margin
    layout_view setup
    repair_on_routes $routed_setup_margin $routed_hold_margin
    layout_view hold
}

# Antennas after detailed routing
check_antennas -report_file $results/reports/route_antenna.rpt

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $results/reports/route_legality.rpt

write_db $results/route.odb
write_def $results/route.def

# Reports on extracted wires
# The database is written first, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
report_stage route extracted

# Checks that stop the flow
# They come after the outputs are written, so that a failed stage can still
# be looked at.
foreach {report what} {route_drc.rpt "routing violations" route_antenna.rpt "antenna violations"} {
    if {![file exists $results/reports/$report] || [file size $results/reports/$report] > 0} {
        error "detailed route left $what, see reports/$report"
    }
}
