# Release 1.5's partition: eco/power/rtl.patch as a functional ECO on release
# 1.0's routed partition. Each SRAM's two BIST write enables move to an AND of
# its BIST write enable and BIST_EN, as the patched wrappers have it. The
# new gates are placed by their SRAM's pins and only their nets are routed,
# so every other cell, wire and clock arrival stays release 1.0's and the
# saving is not lost in a new layout's scatter.

source flow/common/libraries.tcl
source flow/ec_band/settings.tcl
set results $::env(RESULTS)
read_db $::env(START_DB)
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
source flow/common/layers.tcl
source flow/common/hooks.tcl
set block [ord::get_db_block]
file mkdir $results/reports

set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# Edits
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set added {}
set reroute {}
foreach sram {u_state_sram u_weight_sram u_power_sram} {
    set macro [$block findInst $sram.u_macro]
    if {$macro eq "NULL"} {
        error "eco_power: no macro $sram.u_macro"
    }
    set enables [list [$macro findITerm A_BIST_WEN] [$macro findITerm B_BIST_WEN]]
    set write_enable [[lindex $enables 0] getNet]
    set bist_enable [[$macro findITerm A_BIST_EN] getNet]
    if {[[lindex $enables 1] getNet] ne $write_enable || [[$macro findITerm B_BIST_EN] getNet] ne $bist_enable} {
        error "eco_power: $sram's ports A and B do not share their BIST enables"
    }

    set name ${sram}_bist_wen
    set gate [odb::dbInst_create $block $gate_master ${name}_gate]
    set gated [odb::dbNet_create $block $name]
    [$gate findITerm A] connect $write_enable
    [$gate findITerm B] connect $bist_enable
    [$gate findITerm X] connect $gated
    foreach iterm $enables {
        $iterm disconnect
        $iterm connect $gated
    }

    # Beside the SRAM's A_BIST_WEN pin
    set pin [[lindex $enables 0] getBBox]
    $gate setLocation [$pin xMin] [$pin yMin]
    $gate setPlacementStatus PLACED
    lappend added ${name}_gate
    lappend reroute $write_enable $bist_enable $gated
}
global_connect
puts "eco_power: [llength $added] gates added"

# Placement of the new gates alone, every start cell locked
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $results/reports/eco_legality.rpt

# Routing of the changed nets alone
global_route -start_incremental
foreach net [lsort -unique $reroute] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $results/reports/eco_congestion.rpt
detailed_route -output_drc $results/reports/eco_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $results/reports/eco_antenna.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $results/reports/eco_legality_final.rpt

write_db $results/route.odb
write_def $results/route.def

# Record against the start
set moved {}
set now {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set now $name 1
    if {[dict exists $start $name] && ![string match FILLER_* $name]
            && [dict get $start $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
set gone {}
foreach name [dict keys $start] {
    if {![string match FILLER_* $name] && ![dict exists $now $name]} {
        lappend gone $name
    }
}
set record [open $results/reports/eco_record.txt w]
puts $record "cells added: [llength $added] $added"
puts $record "cells removed: [llength $gone]"
puts $record "start cells moved: [llength $moved] [lrange $moved 0 19]"
puts $record "nets rerouted: [llength [lsort -unique $reroute]]"
close $record

# Reports on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
source flow/common/reports.tcl
report_stage route extracted

# Checks that stop the flow
foreach {report what} {eco_drc.rpt "routing violations" eco_antenna.rpt "antenna violations"} {
    if {![file exists $results/reports/$report] || [file size $results/reports/$report] > 0} {
        error "eco_power: detailed route left $what, see reports/$report"
    }
}
if {[llength $moved] > 0 || [llength $gone] > 0} {
    error "eco_power: [llength $moved] start cells moved and [llength $gone] removed"
}
