# Partition floorplan of the single-port memory derivative: outline, scan flops,
# SRAMs, halos and pins

source flow/common/libraries.tcl
source flow/ec_band/settings.tcl
set results $::env(RESULTS)
file mkdir $results/reports

read_verilog $::env(NETLIST)
link_design ec_band
source flow/common/constraints.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# SRAMs by wrapper
# The three 64x64 macros are told apart by their wrapper's name.
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    switch -glob -- $master {
        RM_IHPSG13_1P_64x64_* {
            if {[string match -nocase *state* $name]} {
                dict lappend srams state $inst
            } elseif {[string match -nocase *weight* $name]} {
                dict lappend srams weight $inst
            } elseif {[string match -nocase *power* $name]} {
                dict lappend srams power $inst
            } else {
                error "64x64 SRAM $name is neither the state, the weight nor the power memory"
            }
        }
        RM_* {
            error "unexpected SRAM $name ($master)"
        }
    }
}
foreach role {state weight power} {
    if {![dict exists $srams $role] || [llength [dict get $srams $role]] != 1} {
        error "expected one $role SRAM, found [expr {[dict exists $srams $role] ? [llength [dict get $srams $role]] : 0}]"
    }
    dict set srams $role [lindex [dict get $srams $role] 0]
}

# Measured area
# Each flop that the scan swap will replace counts with its scan twin.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[regsub {^sg13g2_(dfrbpq?_\d)$} [$master getName] {sg13g2_s\1} twin]} {
        set scan_area [expr {$scan_area + [master_area [$db findMaster $twin]] - $area}]
        incr flop_count
    }
}
set placed_area [expr {($cell_area + $scan_area) * $repair_growth}]

# Outline
# The partition's outline comes from the derivative's block outline
# (flow/common/outline_sp.tcl). Its core must hold a 64x64 SRAM and the pin
# window side by side, and the three SRAMs stacked with room for the datapath
# between them, in whole rows and sites.
set site NULL
foreach lib [$db getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} {
        set site [$lib findSite CoreSite]
    }
}
set site_w [microns [$site getWidth]]
set row_h [microns [$site getHeight]]
set sram_h [microns [[[dict get $srams state] getMaster] getHeight]]
set state_w [microns [[[dict get $srams state] getMaster] getWidth]]
set weight_w [microns [[[dict get $srams weight] getMaster] getWidth]]

set core_w $partition_core_width
set core_h $partition_core_height
set rows [expr {round($core_h / $row_h)}]
set width_by_pins [expr {max($state_w, $weight_w) + $pin_window_min}]
if {$width_by_pins > $core_w} {
    error "core of $core_w um is narrower than a 64x64 SRAM and the pin window ($width_by_pins um)"
}
if {3 * ($sram_h + $halo_pin) > $core_h} {
    error "core of $core_h um is too low for three SRAMs and their halos"
}
if {abs($rows * $row_h - $core_h) > 1e-6 || abs(round($core_w / $site_w) * $site_w - $core_w) > 1e-6} {
    error "core of $core_w x $core_h um is off the site grid"
}
set x0 $partition_margin_x
set y0 $partition_margin_y
set x1 [expr {$x0 + $core_w}]
set y1 [expr {$y0 + $core_h}]
set die_w $partition_width
set die_h $partition_height

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_w $die_h] -core_area [list $x0 $y0 $x1 $y1]
source flow/common/tracks.tcl

# Scan flops
# The swap must come before the power grid, which stops it on this kit.
set ::scan_level ec_band
source $::env(SCAN_SWAP_TCL)

# SRAMs
# The three macros are stacked against the west edge, each 784 um wide in a
# core of about 1,060 um, and the east side is left as a corridor for the
# buses between north and south. The state SRAM sits on the north edge with
# its pins facing south into the transform (R0 puts a macro's pin edge at the
# bottom). The power SRAM stands halfway down, mirrored so that its pins face
# north into the same band, where the power estimate reads and writes it.
# The weight SRAM sits on the south edge, mirrored to face north into the
# weight update and the product. None is turned by 90 degrees, so their
# vertical Metal4 supply pins cross the horizontal Metal5 straps. The
# north-east and south-east corners stay free for the pins.
set power_y [expr {$y0 + round(($core_h - $sram_h) / 2 / $row_h) * $row_h}]
dict set sram_place state [list $x0 [expr {$y1 - $sram_h}] R0]
dict set sram_place power [list $x0 $power_y MX]
dict set sram_place weight [list $x0 $y0 MX]
dict for {role place} $sram_place {
    lassign $place x y orientation
    set inst [dict get $srams $role]
    place_macro -macro_name [$inst getName] -location [list [snap $x 0.005] [snap $y 0.005]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Halos
# Rows are cut back by the side halo all round, and a placement blockage
# covers the pin side.
cut_rows -halo_width_x $halo_side -halo_width_y $halo_side
dict for {role inst} $srams {
    set box [$inst getBBox]
    set left [microns [$box xMin]]
    set right [microns [$box xMax]]
    set right [expr {$right + $halo_side}]
    if {$role in {power weight}} {
        set bottom [microns [$box yMax]]
        set top [expr {$bottom + $halo_pin}]
    } else {
        set top [microns [$box yMin]]
        set bottom [expr {$top - $halo_pin}]
    }
    create_blockage -region [list $left $bottom $right $top]
}

# Pins
# The result ports leave on the south edge east of the weight SRAM, and every
# other port on the north edge in a window just east of the state SRAM.
set north_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match result_* $name]} {
        lappend south_pins $name
    } else {
        lappend north_pins $name
    }
}
set north_x0 [expr {$x0 + $state_w + $halo_side + $pin_inset}]
set north_x1 [expr {$north_x0 + $pin_window_min}]
set south_x0 [expr {$x0 + $weight_w + $halo_side + $pin_inset}]
set south_x1 [expr {$x1 - $pin_inset}]
set_io_pin_constraint -pin_names $north_pins -region top:$north_x0-$north_x1
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_x0-$south_x1
place_pins -hor_layers Metal3 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks

# Outline report
set report [open $results/reports/floorplan_outline.rpt w]
puts $report "netlist cells        $cell_count, [format %.0f $cell_area] um2"
puts $report "scan swap            $flop_count flops, +[format %.0f $scan_area] um2"
puts $report "placed estimate      [format %.0f $placed_area] um2 (repair growth $repair_growth)"
puts $report "SRAMs                [format %.0f $macro_area] um2"
puts $report "core height          $rows rows of [format %.2f $row_h] = [format %.2f $core_h] um"
puts $report "width for pins       [format %.2f $width_by_pins] um (an SRAM and a [format %.0f $pin_window_min] um window)"
puts $report "core                 [format %.2f $core_w] x [format %.2f $core_h] um at ($x0, $y0)"
puts $report "outline              [format %.2f $die_w] x [format %.2f $die_h] um"
puts $report "estimated ratio      [format %.1f [expr {100 * ($placed_area + $macro_area) / ($core_w * $core_h)}]]%, [format %.1f [expr {100 * $partition_utilization}]]% by the outline's figures"
puts $report "pin window north     [format %.2f $north_x0] to [format %.2f $north_x1] um, [llength $north_pins] pins"
puts $report "pin window south     [format %.2f $south_x0] to [format %.2f $south_x1] um, [llength $south_pins] pins"
dict for {role inst} $srams {
    lassign [$inst getLocation] x y
    puts $report [format "%-20s %s at (%.3f, %.3f) %s" "SRAM $role" [$inst getName] [microns $x] [microns $y] [$inst getOrient]]
}
close $report

source flow/common/rc.tcl
source flow/common/reports.tcl
report_stage floorplan

write_db $results/floorplan.odb
write_def $results/floorplan.def
