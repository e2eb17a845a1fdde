# Functional ECO on release 1.0's routed top: the per-band clear
# (doc/plan.rst, "Per-band clear (release 1.2)")

source flow/lucerne_ec/views.tcl
source flow/lucerne_ec/settings.tcl
set results $::env(RESULTS)
read_db $::env(START_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
source flow/common/layers.tcl
source flow/common/hooks.tcl
set_routing_layers -signal Metal2-$signal_top_layer -clock Metal2-Metal5
set_global_routing_layer_adjustment $signal_top_layer $tm1_adjustment
file mkdir $results/start $results/reports

# Start of sign-off's [frozen] check, with the grid's TopVia1 arrays as plain
# shapes as in final.def, and the start cells with their places
write_def $results/start/start_generated.def
exec python3 scripts/def_via_shapes.py --rule viaTop1Array --input $results/start/start_generated.def \
    --output $results/start/start.def
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Edits from the cone comparison (scripts/eco_cone.py)
proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}
proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

set touched {}
set leaves {}
set added {}
set removed {}
set resized {}
set channel [open $::env(EDITS)]
set edits [split [string trim [read $channel]] \n]
close $channel
foreach line $edits {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        inst {
            lassign $fields - name master_name x y
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            lappend added $name
        }
        connect {
            lassign $fields - name pin net_name
            set iterm [[find_inst $block $name] findITerm $pin]
            if {$iterm eq "NULL"} {
                error "eco: no pin $name/$pin"
            }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set touched [$old getName] 1
                $iterm disconnect
            }
            $iterm connect [find_net $block $net_name]
            dict set touched $net_name 1
        }
        leaf {
            dict set leaves [lindex $fields 1] [lindex $fields 2]
        }
        resize {
            lassign $fields - name master_name
            set inst [find_inst $block $name]
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco: no master $master_name"
            }
            # The swap keeps the origin, which for a flipped cell is not its
            # lower left corner, so the corner is set again
            lassign [$inst getLocation] x y
            $inst swapMaster $master
            $inst setLocation $x $y
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    dict set touched [$net getName] 1
                }
            }
            lappend resized $name
        }
        remove {
            set inst [find_inst $block [lindex $fields 1]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    dict set touched [$net getName] 1
                }
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
        default {
            error "eco: cannot read '$line'"
        }
    }
}
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [dict size $touched] nets touched"

# Nets left with no pin go, and the rest are routed again
set reroute {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    lappend reroute $net
}

# Diodes beside new gates on partition outputs, as the routing stage puts them
set diode [$db findMaster $diode_cell]
foreach name $added {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isBlock]} {
                regsub -all {[^A-Za-z0-9_]} "${name}_[[$iterm getMTerm] getName]" _ diode_name
                set diode_inst [odb::dbInst_create $block $diode diode_$diode_name]
                [$diode_inst findITerm A] connect $net
                $diode_inst setLocation {*}[$inst getLocation]
                $diode_inst setPlacementStatus PLACED
                lappend added [$diode_inst getName]
            }
        }
    }
}
global_connect

# Placement: the new cells alone, at the least wire length to the start
# cells, which are locked, then legalized around them
remove_fillers
set locked {}
set start_names {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        lappend start_names [$inst getName]
    }
}
global_placement -skip_nesterov_place
detailed_placement

# Each new register takes the nearest clock leaf with room under the kit's
# fanout of 8, now that it is placed, so that no leaf wire runs far
proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return {}
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: net [$net getName] has no driver"
}
set leaf_reach [expr {150 * [$block getDbUnitsPerMicron]}]
set leaf_buffers 0
set leaf_places {}
dict for {name count} $leaves {
    set net [find_net $block $name]
    dict set leaf_places $name [net_driver_location $net]
}
foreach name $added {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set clock [$inst findITerm CLK]
    set old [[$clock getNet] getName]
    set best ""
    set best_distance 1e18
    dict for {leaf place} $leaf_places {
        set count [dict get $leaves $leaf]
        if {$leaf ne $old} {
            set count [expr {$count + 1}]
        }
        if {$count > 8 || $place eq ""} {
            continue
        }
        lassign $place lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    # Far from every leaf with room, the register gets a leaf buffer of its
    # own beside it, a sibling of the nearest leaf whose parent has room
    if {$best eq "" || $best_distance > $leaf_reach} {
        set sibling ""
        set sibling_distance 1e18
        dict for {leaf place} $leaf_places {
            if {$place eq ""} continue
            set driver [net_driver [find_net $block $leaf]]
            set parent [[$driver findITerm A] getNet]
            if {$parent eq "NULL" || [llength [$parent getITerms]] > 8} continue
            lassign $place lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$distance < $sibling_distance} {
                set sibling $driver
                set sibling_distance $distance
            }
        }
        if {$sibling eq ""} {
            error "eco: no clock leaf or parent with room for $name"
        }
        set parent [[$sibling findITerm A] getNet]
        set buffer [odb::dbInst_create $block [$sibling getMaster] eco_clkbuf_[incr leaf_buffers]]
        set best eco_clknet_$leaf_buffers
        set leaf_net [odb::dbNet_create $block $best]
        $leaf_net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $leaf_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend added [$buffer getName]
        lappend reroute $parent
        dict set leaves $best 0
        dict set leaf_places $best [list $x $y]
    }
    if {$best ne $old} {
        $clock disconnect
        $clock connect [find_net $block $best]
        dict set leaves $old [expr {[dict get $leaves $old] - 1}]
        dict set leaves $best [expr {[dict get $leaves $best] + 1}]
        dict set touched $old 1
        dict set touched $best 1
        lappend reroute [find_net $block $old] [find_net $block $best]
    }
}
detailed_placement
check_placement -verbose -report_file_name $results/reports/edit_legality.rpt

# Long new wires are buffered, and the new paths repaired, on estimated
# parasitics. Start cells keep their sizes. A change that adds no path of its
# own takes no repair (EDIT_REPAIR=0), since the estimates then only buffer
# the start's paths, which the routed timing meets.
if {![info exists ::env(EDIT_REPAIR)] || $::env(EDIT_REPAIR) ne "0"} {
    estimate_parasitics -placement
    set start_cells [get_cells $start_names]
    set_dont_touch $start_cells
    repair_design -slew_margin 30 -cap_margin 30
    repair_timing -setup -setup_margin $setup_margin -sequence "size buffer" -skip_pin_swap
    detailed_placement
    unset_dont_touch $start_cells
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
report_worst_slack -max
report_tns

# New cells' nets, diodes included
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] && ![string match FILLER_* $name]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $reroute $net] < 0} {
                lappend reroute $net
            }
        }
    }
}

# Routing of the changed nets alone
global_route -start_incremental
foreach net $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $results/reports/edit_congestion.rpt
repair_antennas $diode_cell
detailed_route -output_drc $results/reports/edit_drc.rpt -bottom_routing_layer Metal2 \
    -top_routing_layer $signal_top_layer -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $results/reports/edit_antenna.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $results/reports/edit_legality_final.rpt

write_db $results/route.odb
write_def $results/route.def

# Record against the start
set moved {}
set now {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set now $name 1
    if {[dict exists $start $name] && ![string match FILLER_* $name]} {
        lassign [dict get $start $name] master x y orient
        if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            lappend moved $name
        }
    }
}
set gone {}
dict for {name entry} $start {
    if {![string match FILLER_* $name] && ![dict exists $now $name]} {
        lappend gone $name
    }
}
set out [open $results/reports/edit_record.txt w]
puts $out "cells added: [llength $added]"
puts $out "cells removed: [llength $gone]"
puts $out "start cells resized: [llength $resized] $resized"
puts $out "start cells moved: [llength $moved] [lrange $moved 0 19]"
puts $out "nets rerouted: [llength $reroute]"
close $out
set channel [open $results/reports/edit_record.txt]
puts [read $channel]
close $channel

foreach {file what} {edit_drc.rpt "routing violations" edit_antenna.rpt "antenna violations"} {
    if {![file exists $results/reports/$file] || [file size $results/reports/$file] > 0} {
        error "eco: detailed route left $what, see reports/$file"
    }
}
if {[llength $moved] > 0} {
    error "eco: [llength $moved] start cells moved"
}
