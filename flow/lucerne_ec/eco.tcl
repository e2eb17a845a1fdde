# Timing ECO on the routed top (doc/plan.rst, "160 MHz grade")

source flow/lucerne_ec/settings.tcl
set results $::env(RESULTS)
# Each corner is timed in a session of its own, as sign-off times it: setup
# at slow, then hold at fast, which also routes the changed nets. A second
# pass repeats both on the first pass's result, extracted again, since the
# new wires can cost the paths around them a little (ECO_PASS 1: route.odb
# to eco1.odb, 2: eco1.odb to eco.odb).
set step $::env(ECO_STEP)
set pass $::env(ECO_PASS)
set start_db [dict get {1 route 2 eco1} $pass]
set end_db [dict get {1 eco1 2 eco} $pass]
set corner [dict get {setup slow hold fast} $step]
set check [dict get {setup max hold min} $step]
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
lassign [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner] cells srams
set_thread_count $::env(THREADS)

# Views and parasitics as sign-off reads them, one corner: the platform's
# standard-cell Liberty and OpenROAD's extraction of route.def, scaled
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$srams.lib
read_liberty $::env(BAND_VIEWS)/ec_band_$corner.lib
read_db $results/[expr {$step eq "setup" ? "$start_db.odb" : "eco_setup.odb"}]
set block [ord::get_db_block]
source flow/common/rc.tcl
source flow/common/layers.tcl
source flow/common/hooks.tcl
# The top adds TopMetal1 for signals, as its routing stage does
set_routing_layers -signal Metal2-$signal_top_layer -clock Metal2-Metal5
set_global_routing_layer_adjustment $signal_top_layer $tm1_adjustment

source flow/common/corner_spef.tcl
read_spef [write_corner_spef $results/eco/nominal$pass.spef $corner $results/eco]
set ::clock_tree_built 1
read_sdc constraints/lucerne_ec_func.sdc
set_propagated_clock [all_clocks]
file mkdir $results/reports

# Endpoints under the margin, written and read back
# Repair works on these alone: with the margin as its target it leaves every
# other endpoint as it is.
proc write_endpoints {file check corner} {
    set out [open $file w]
    puts $out "# endpoints under the ECO margin of $::eco_margin ns at $corner: check slack endpoint"
    foreach path [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $::eco_margin] {
        puts $out [format "%s %.4f %s" [expr {$check eq "max" ? "setup" : "hold"}] \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    close $out
}
proc read_endpoints {file} {
    set ends {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]]} {
            error "eco: cannot read '$line' in $file"
        }
        lappend ends $line
    }
    close $channel
    return $ends
}

set report $results/reports/eco_${pass}_${step}_before.rpt
write_endpoints $report $check $corner
report_check_types -max_slew -max_capacitance -violators > $results/reports/eco_${pass}_${step}_drv_before.rpt
set channel [open $results/reports/eco_${pass}_${step}_drv_before.rpt]
set drv_before [regexp -all {VIOLATED} [read $channel]]
close $channel
set before [read_endpoints $report]
puts "eco: [llength $before] $step endpoints under the margin at $corner"
foreach entry $before {
    puts "eco: $entry"
}

# Start cells: written by the first step, read by the second
set start_file $results/eco/start_cells.tsv
if {$step eq "setup" && $pass == 1} {
    # The routed database as the start of sign-off's [frozen] check, with the
    # grid's TopVia1 arrays as plain shapes, as in final.def
    write_def $results/eco/start_generated.def
    exec python3 scripts/def_via_shapes.py --rule viaTop1Array --input $results/eco/start_generated.def \
        --output $results/eco/start.def
    set out [open $start_file w]
    foreach inst [$block getInsts] {
        puts $out [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] \t]
    }
    close $out
}
set start {}
set channel [open $start_file]
foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] name master x y orient
    dict set start $name [list $master $x $y $orient]
}
close $channel

# Every start cell goes back to where it stood, since repair may shift cells
# as it sizes and buffers
proc restore_start_places {block start} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start $name]} {
            lassign [dict get $start $name] - x y orient
            $inst setOrient $orient
            $inst setLocation $x $y
        }
    }
}

# Where a resized cell then overlaps another placed cell or leaves its row,
# it goes back to the size it started with
proc revert_overlapping_sizes {block masters start} {
    restore_start_places $block $start
    set resized {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend resized $inst
        }
    }
    set rows {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set reverted {}
    foreach inst $resized {
        set name [$inst getName]
        set box [$inst getBBox]
        set clash 1
        if {[dict exists $spans [$box yMin]]} {
            foreach span [dict get $spans [$box yMin]] {
                lassign $span x0 x1
                if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
                    set clash 0
                }
            }
        }
        foreach other [dict get $rows [$box yMin]] {
            lassign $other x0 x1 other_name
            if {$other_name ne $name && $x0 < [$box xMax] && $x1 > [$box xMin]} {
                set clash 1
                break
            }
        }
        if {$clash} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
            lappend reverted $name
        }
    }
    return $reverted
}

# Repair, on the endpoints that the report names
set before_masters {}
foreach inst [$block getInsts] {
    dict set before_masters [$inst getName] [[$inst getMaster] getName]
}
# The cells as this pass found them, for the nets that it routes again
set pass_file $results/eco/pass${pass}_cells.tsv
if {$step eq "setup"} {
    set out [open $pass_file w]
    dict for {name master} $before_masters {
        puts $out "$name\t$master"
    }
    close $out
}
set pass_masters {}
set channel [open $pass_file]
foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] name master
    dict set pass_masters $name $master
}
close $channel
if {[llength $before] > 0 || $drv_before > 0} {
    remove_fillers
    if {$step eq "setup"} {
        # A cell that grows must still fit where it stands. Sizes that would
        # overlap a neighbour are taken back and the cell kept out of the next
        # round, which buffers around it instead.
        for {set round 1} {$round <= 3} {incr round} {
            repair_timing -setup -setup_margin $eco_margin -sequence "size buffer" -skip_pin_swap
            # Slew and load too, which sign-off holds to Liberty's limits
            repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
            set reverted [revert_overlapping_sizes $block $before_masters $start]
            puts "eco: round $round, [llength $reverted] sizes taken back"
            if {[llength $reverted] == 0} {
                break
            }
            foreach name $reverted {
                set_dont_touch [get_cells $name]
            }
        }
    } else {
        # Hold repair would push placed cells aside to make room for its
        # delay cells, so they are all locked while it runs
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        }
        repair_timing -hold -hold_margin $eco_margin
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "LOCKED"} {
                $inst setPlacementStatus PLACED
            }
        }
        set reverted [revert_overlapping_sizes $block $before_masters $start]
        puts "eco: [llength $reverted] hold sizes taken back"
    }
    # New cells are legalized alone: every start cell, resized or not, stays
    # locked where it stood, which the overlap check above has kept legal
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {([dict exists $start $name] || ([dict exists $before_masters $name]
                && [dict get $before_masters $name] eq [[$inst getMaster] getName]))
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$step eq "setup"} {
        filler_placement $fill_cells
        global_connect
    }
}

if {$step eq "setup"} {
    write_db $results/eco_setup.odb
    exit
}

# Cells against the start
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} {
        continue
    }
    if {![dict exists $start $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $start $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
set removed {}
dict for {name entry} $start {
    if {![string match FILLER_* $name] && [$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}

# The nets whose pins changed in this pass are routed again
set rerouted {}
set pass_changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} {
        continue
    }
    if {![dict exists $pass_masters $name] || [dict get $pass_masters $name] ne [[$inst getMaster] getName]} {
        lappend pass_changed $inst
    }
}
foreach inst $pass_changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set rerouted [$net getName] $net
        }
    }
}
if {[dict size $rerouted] > 0} {
    remove_fillers
    global_route -start_incremental
    dict for {name net} $rerouted {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $results/reports/eco_congestion.rpt
    detailed_route -output_drc $results/reports/eco_drc.rpt -bottom_routing_layer Metal2 \
        -top_routing_layer $signal_top_layer -droute_end_iter $route_iterations -verbose 1
    check_antennas -report_file $results/reports/eco_antenna.rpt
    filler_placement $fill_cells
    global_connect
    check_placement -verbose -report_file_name $results/reports/eco_legality.rpt
}

write_db $results/$end_db.odb
write_def $results/$end_db.def

set out [open $results/reports/eco_record.txt [expr {$pass == 1 ? "w" : "a"}]]
puts $out "pass $pass"
foreach {name report} [list setup $results/reports/eco_${pass}_setup_before.rpt hold $report] {
    set ends [read_endpoints $report]
    puts $out "$name endpoints under the ECO margin of $eco_margin ns before: [llength $ends]"
    foreach entry $ends {
        puts $out "  $entry"
    }
}
puts $out "slew and load misses before, setup step: [regexp -all {VIOLATED} [read [set drv [open $results/reports/eco_${pass}_setup_drv_before.rpt]]]]"
close $drv
puts $out "cells added since the routed database: [llength $added] [lrange $added 0 19]"
puts $out "cells resized since the routed database: [llength $resized] [lrange $resized 0 19]"
puts $out "cells removed: [llength $removed] [lrange $removed 0 19]"
puts $out "start cells moved: [llength $moved] [lrange $moved 0 19]"
puts $out "nets rerouted in this pass: [dict size $rerouted] [lrange [dict keys $rerouted] 0 19]"
close $out
set channel [open $results/reports/eco_record.txt]
puts [read $channel]
close $channel

# Checks that stop the stage
if {[dict size $rerouted] > 0} {
    foreach {file what} {eco_drc.rpt "routing violations" eco_antenna.rpt "antenna violations"} {
        if {![file exists $results/reports/$file] || [file size $results/reports/$file] > 0} {
            error "eco: detailed route left $what, see reports/$file"
        }
    }
}
if {[llength $removed] > 0 || [llength $moved] > 0} {
    error "eco: [llength $removed] start cells removed and [llength $moved] moved"
}
