# Timing ECO on the routed top (doc/plan.rst, "160 MHz grade")

source flow/lucerne_ec/settings.tcl
set results $::env(RESULTS)
# Each corner is timed in a session of its own, as sign-off times it: setup
# at slow (route.odb to eco_setup.odb), then hold at fast (to eco.odb), which
# also routes the changed nets and writes reports/eco_record.txt.
set step $::env(ECO_STEP)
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
read_db $results/[dict get {setup route.odb hold eco_setup.odb} $step]
set block [ord::get_db_block]
source flow/common/rc.tcl
source flow/common/layers.tcl
source flow/common/hooks.tcl
# The top adds TopMetal1 for signals, as its routing stage does
set_routing_layers -signal Metal2-$signal_top_layer -clock Metal2-Metal5
set_global_routing_layer_adjustment $signal_top_layer $tm1_adjustment

source flow/common/corner_spef.tcl
read_spef [write_corner_spef $results/eco/nominal.spef $corner $results/eco]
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

set report $results/reports/eco_${step}_before.rpt
write_endpoints $report $check $corner
set before [read_endpoints $report]
puts "eco: [llength $before] $step endpoints under the margin at $corner"
foreach entry $before {
    puts "eco: $entry"
}

# Start cells: written by the first step, read by the second
set start_file $results/eco/start_cells.tsv
if {$step eq "setup"} {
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

# Repair, on the endpoints that the report names
set before_masters {}
foreach inst [$block getInsts] {
    dict set before_masters [$inst getName] [[$inst getMaster] getName]
}
if {[llength $before] > 0} {
    remove_fillers
    if {$step eq "setup"} {
        repair_timing -setup -setup_margin $eco_margin -sequence "size buffer" -skip_pin_swap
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
    }
    # New and resized cells are legalized alone
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before_masters $name] && [dict get $before_masters $name] eq [[$inst getMaster] getName]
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
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} {
        continue
    }
    if {![dict exists $start $name]} {
        lappend added $name
        lappend changed $inst
        continue
    }
    lassign [dict get $start $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
        lappend changed $inst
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

# The nets whose pins changed are routed again
set rerouted {}
foreach inst $changed {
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

write_db $results/eco.odb
write_def $results/eco.def

set out [open $results/reports/eco_record.txt w]
foreach {name report} [list setup $results/reports/eco_setup_before.rpt hold $report] {
    set ends [read_endpoints $report]
    puts $out "$name endpoints under the ECO margin of $eco_margin ns before: [llength $ends]"
    foreach entry $ends {
        puts $out "  $entry"
    }
}
puts $out "cells added: [llength $added] [lrange $added 0 19]"
puts $out "cells resized: [llength $resized] [lrange $resized 0 19]"
puts $out "cells removed: [llength $removed] [lrange $removed 0 19]"
puts $out "start cells moved: [llength $moved] [lrange $moved 0 19]"
puts $out "nets rerouted: [dict size $rerouted] [lrange [dict keys $rerouted] 0 19]"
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
