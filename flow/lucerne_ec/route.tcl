# Top-level routing: diodes, global route, repair, antennas, detailed route, fill

source flow/lucerne_ec/views.tcl
source flow/lucerne_ec/settings.tcl
set results $::env(RESULTS)
read_db $results/cts.odb
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
source flow/common/layers.tcl
source flow/common/hooks.tcl

set block [ord::get_db_block]

# Routing layers
# The top adds TopMetal1 for signals to the partitions' layers.
set_routing_layers -signal Metal2-$signal_top_layer -clock Metal2-Metal5
set_global_routing_layer_adjustment $signal_top_layer $tm1_adjustment

# Diodes beside the gates that the partitions drive
# The partition's abstract gives the diode behind each of its inputs, but the
# kit's antenna deck takes a partition's output driver for protection even
# where only a metal above the top's wires joins it. Each top gate on a
# partition output therefore gets a diode beside it.
set diode [[ord::get_db] findMaster $diode_cell]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ec_band"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {![$load isInputSignal] || [[$cell getMaster] isBlock]} continue
            lassign [$load getAvgXY] valid x y
            regsub -all {[^A-Za-z0-9_]} "[$cell getName]_[[$load getMTerm] getName]" _ name
            set diode_inst [odb::dbInst_create $block $diode diode_$name]
            [$diode_inst findITerm A] connect $net
            $diode_inst setLocation [expr {$x - [$diode getWidth] / 2}] [expr {$y - [$diode getHeight] / 2}]
            $diode_inst setPlacementStatus PLACED
            incr diodes
        }
    }
}
puts "diodes beside gates that the partitions drive: $diodes"
global_connect
detailed_placement

# Global route
# Over the delay-line SRAMs only the gaps of the Metal5 bus run east-west, and
# the global router counts a few percent of the north strip as over capacity
# there, which detailed routing has closed. The route therefore goes on, and
# the stage fails below on any marker that detailed routing leaves.
global_route -allow_congestion -congestion_report_file $results/reports/route_congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
# Sign-off's extraction read up to 24% more slew and 2% more load than this
# estimate at the delay-line SRAMs' pins, so slew and load are repaired with
# a 30% margin.
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# Hold repair may leave a weak delay cell driving an SRAM pin (0.63 ns of
# slew at a delay-line A_REN against 0.595), so slew is repaired once more.
repair_design -slew_margin 30 -cap_margin 30
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/route_congestion_repair.rpt
source flow/common/reports.tcl
report_stage global_route global_routing

# Antennas on the global routes
repair_antennas $diode_cell
check_antennas -report_file $results/reports/route_antenna_global.rpt

# Detailed route
# A call that ends with a few markers over the SRAMs is followed by another,
# which goes on from its wires, up to route_calls in all.
proc report_lines {file pattern} {
    set channel [open $file]
    set count [llength [regexp -all -line -inline $pattern [read $channel]]]
    close $channel
    return $count
}
for {set call 1} {$call <= $route_calls} {incr call} {
    detailed_route -output_drc $results/reports/route_drc.rpt -bottom_routing_layer Metal2 \
        -top_routing_layer $signal_top_layer -droute_end_iter $route_iterations -verbose 1
    set markers [report_lines $results/reports/route_drc.rpt {^violation type:}]
    puts "detailed route call $call: $markers markers"
    if {$markers == 0} break
}

# Antennas after detailed routing
check_antennas -report_file $results/reports/route_antenna.rpt

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $results/reports/route_legality.rpt

write_db $results/route.odb
write_def $results/route.def

# Checks that stop the flow
# They come after the outputs, so that a failed route can still be looked at.
set markers [report_lines $results/reports/route_drc.rpt {^violation type:}]
set antennas [report_lines $results/reports/route_antenna.rpt {\S}]
if {$markers || $antennas} {
    error "route: $markers router markers in route_drc.rpt, antenna report of $antennas lines"
}

# Reports on extracted wires
# The database is written first, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
report_stage route extracted
source flow/lucerne_ec/clock_report.tcl
report_clock_arrivals $results/reports/route.latency.rpt
