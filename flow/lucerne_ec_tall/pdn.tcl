# Top-level power grid of the 3:1 derivative: tap pads, Metal5 bus, TopMetal1 straps and Metal1 rails

source flow/lucerne_ec/views.tcl
set results $::env(RESULTS)
read_db $results/floorplan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set tm1 [$tech findLayer TopMetal1]
set sram RM_IHPSG13_1P_256x32_c2_bm_bist

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc dbu {value} {
    expr {round($value * $::dbu / 5.0) * 5}
}

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Sizing at peak load
# The same load as on the 5:1 outline: 190 mW at 1.2 V by the first estimate,
# 158 mA in each net, 31.7 mA a tap, with the top's share of the drop 1.2%
# (14.4 mV a rail) from the taps to the partition pins and every wire and via
# under 56% of DCCURRENTDENSITY. The pads, columns, bus straps and vias are
# those of the 5:1 grid, because each tap carries the same current.
#
# Metal5 bus: the load is spread along 3,600 um instead of 4,638 um, 44 uA/um
# against 34, and each tap feeds W/10 = 360 um to either side instead of 464.
# The bus's own drop goes as J L^2 / 2w, 0.78 times the 5:1 layout's, and the
# current next to a tap is the tap's half either way. The partitions' own
# drop grows instead (flow/ec_band_tall/pdn.tcl), so the block's composed
# drop should stay near the 6.4 mV of the 5:1 layout's sign-off, against
# 24 mV.
#
# Cells sit under the bus beside the SRAMs, so no strap may lie on a rail:
# the grid generator cannot reach a rail under a Metal5 strap from TopMetal1,
# and a via row along the rail would close Metal2 to Metal4. The straps
# therefore fill the gaps between the rails, 2.66 um wide, VDD and VSS in
# turn. The stacks' Metal5 pads on the rails are 0.62 um tall, and a strap
# needs 0.24 um from them once it is wider than 0.39 um, so a strap between
# two rails 3.78 um apart is 2.68 um wide at most.
#
# The upper half of the SRAM row, under the tap pads, holds a strap in every
# row, eight a net. The lower half holds only one pair, at its first row,
# because over the SRAMs the gaps of the bus are the only way
# east-west (the SRAMs close Metal1 to Metal3) and with a full bus the
# detailed route left 488 markers there, and with two pairs still 37. Next to a tap the analysis put
# 3.3 mA in one strap, 1.2 mA/um against the 1.12 mA/um that 56% of the
# limit allows, at that estimated load.
#
# Tap pads: 10 um wide over the upper half of the bus, so that a partition
# stub of the other net below a pad still reaches the lower straps. Each pad
# lands on eight straps of its net through about 260 TopVia1 cuts, 0.12 mA a
# cut against 0.78 allowed, and their resistance (4 ohm / 260) is negligible.
#
# South strip: it has no tap of its own, so it is fed down the channel straps
# (5.5 um wide, 0.0038 ohm/um) and, where the partition has pins at the south
# ends of its straps too, through those. Three Metal5 pairs between its rails
# carry the current along it between the feeds.
source flow/common/outline_tall.tcl
set pad_w $tap_pad_width
set pad_gap $tap_pad_gap
set column_clearance 3.5
set foot_min_width 4.0
set strap_w 2.66
set tm1_space 2.0
set edge_space 3.5

# Floorplan objects by query
set bands {}
set sram_y {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "ec_band"} {
        lappend bands $inst
    } elseif {[$master getName] eq $sram} {
        lappend sram_y [microns [[$inst getBBox] yMin]]
    }
}
set sram_y [lindex [lsort -real -unique $sram_y] 0]
set band_master [[lindex $bands 0] getMaster]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [microns [$die xMax]]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set part_y0 [microns [[[lindex $bands 0] getBBox] yMin]]
set part_y1 [microns [[[lindex $bands 0] getBBox] yMax]]

# Rows
set row [lindex [$block getRows] 0]
set row_h [microns [[$row getSite] getHeight]]
set row_y [microns [lindex [$row getOrigin] 1]]
# Bus straps between the rails of the SRAM row
set bus_count [expr {round(($core_y1 - $sram_y) / $row_h) / 2}]
set bus_y0 [expr {$sram_y + ($row_h - $strap_w) / 2}]
set half [expr {$bus_count / 2}]
set bus_y1 [expr {$bus_y0 + (2 * $bus_count - 1) * $row_h + $strap_w}]
set pad_y0 [expr {$bus_y0 + 2 * ($bus_count / 2) * $row_h}]

# Special wires drawn by hand
# The grid generator adds the vias where these cross its own straps.
proc supply_box {net x0 y0 x1 y1 {layer ""}} {
    if {$layer eq ""} {
        set layer $::tm1
    }
    set wires [$net getSWires]
    if {[llength $wires]} {
        set wire [lindex $wires 0]
    } else {
        set wire [odb::dbSWire_create $net ROUTED]
    }
    odb::dbSBox_create $wire $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
}

# Tap pads and columns
# VDD west and VSS east of each tap, where the chip's TopMetal2 lands. The pad
# is the top of a TopMetal1 column of its net that runs down to just above
# the partitions and crosses every bus strap on its way, so the tap's current
# reaches the whole bus and the partition pins below it without passing
# through an SRAM's own pins.
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set column_y0 [expr {$part_y1 + $column_clearance}]
set pads {}
foreach {net type} [list $vdd POWER $vss GROUND] {
    $net setSpecial
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType $type
    $bterm setIoType INOUT
    foreach x $tap_x {
        if {$type eq "POWER"} {
            set x0 [expr {$x - $pad_gap / 2 - $pad_w}]
        } else {
            set x0 [expr {$x + $pad_gap / 2}]
        }
        set x1 [expr {$x0 + $pad_w}]
        supply_box $net $x0 $column_y0 $x1 $bus_y1
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $tm1 [dbu $x0] [dbu $pad_y0] [dbu $x1] [dbu $bus_y1]
        $pin setPlacementStatus FIRM
        lappend pads [list [$net getName] $x0 $x1]
    }
}

# Metal5 beside the taps
# The north strip has no rows within 120 um of a tap (floorplan.tcl), so the
# bus there fills every row's middle from the logic row up, VDD and VSS in
# turn as in the bus, except over the delay-line SRAMs, whose routing needs
# the gaps. It carries the tap's current east and west at a lower density
# and in place of the rails.
set m5 [$tech findLayer Metal5]
set sram_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        set box [$inst getBBox]
        lappend sram_spans [list [expr {[microns [$box xMin]] - 4.0}] [expr {[microns [$box xMax]] + 4.0}]]
    }
}
set tap_straps 0
foreach tap $tap_x {
    set spans [list [list [expr {$tap - $tap_row_clearance + $edge_space}] [expr {$tap + $tap_row_clearance - $edge_space}]]]
    foreach blocked $sram_spans {
        lassign $blocked b0 b1
        set kept {}
        foreach span $spans {
            lassign $span x0 x1
            if {$x1 <= $b0 || $x0 >= $b1} {
                lappend kept $span
                continue
            }
            if {$x0 < $b0} {
                lappend kept [list $x0 $b0]
            }
            if {$x1 > $b1} {
                lappend kept [list $b1 $x1]
            }
        }
        set spans $kept
    }
    set first [expr {1 - round(($sram_y - $part_y1) / $row_h)}]
    for {set k $first} {$k < 2 * $half} {incr k} {
        if {$k == 0 || $k == 1} continue
        set y0 [expr {$bus_y0 + $k * $row_h}]
        set net [expr {$k % 2 == 0 ? $vdd : $vss}]
        foreach span $spans {
            lassign $span x0 x1
            supply_box $net $x0 $y0 $x1 [expr {$y0 + $strap_w}] $m5
            incr tap_straps
        }
    }
}

# Partition supply pins on TopMetal1
# Each strap that reaches the north edge gets a stub, unless a tap column
# stands over it: a pin of the column's net then gets a foot up into the
# column where they overlap by at least 4 um, and any other pin there is fed
# from inside the partition. A strap that reaches the south edge too is
# marked for a foot from the south strip.
set stub_pins {}
set column_feet {}
set south_ends {}
foreach band $bands {
    lassign [$band getLocation] origin_x origin_y
    foreach mterm [$band_master getMTerms] {
        set type [$mterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set name [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        set north {}
        set south {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $tm1} continue
                set span [list [microns [expr {[$box xMin] + $origin_x}]] [microns [expr {[$box xMax] + $origin_x}]]]
                if {[$box yMax] == [$band_master getHeight]} {
                    lappend north $span
                }
                if {[$box yMin] == 0} {
                    lappend south $span
                }
            }
        }
        foreach span [lsort -unique $north] {
            lassign $span x0 x1
            set column ""
            foreach pad $pads {
                lassign $pad pad_net pad_x0 pad_x1
                if {$x0 < $pad_x1 + $column_clearance && $x1 > $pad_x0 - $column_clearance} {
                    set column $pad
                }
            }
            if {$column eq ""} {
                lappend stub_pins [list $name {*}$span]
                if {$span in $south} {
                    lappend south_ends [list $name {*}$span]
                }
            } elseif {[lindex $column 0] eq $name} {
                set foot_x0 [expr {max($x0, [lindex $column 1])}]
                set foot_x1 [expr {min($x1, [lindex $column 2])}]
                if {$foot_x1 - $foot_x0 >= $foot_min_width} {
                    lappend column_feet [list $name $foot_x0 $foot_x1]
                }
            }
        }
    }
}
if {![llength $stub_pins]} {
    error "ec_band has no TopMetal1 supply pins at its north edge"
}

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER

# Rails
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins

# Metal5 bus over the SRAM row
# The logic row below it keeps Metal5 for signals. The upper half, under the
# tap pads, is full, and the lower half holds one pair, in its first rows.
set gap [expr {$row_h - $strap_w}]
set half [expr {$bus_count / 2}]
set lower_pitch 16
add_pdn_stripe -grid top -layer Metal5 -width $strap_w -spacing $gap \
    -pitch [expr {$lower_pitch * $row_h}] -offset [expr {$bus_y0 + $strap_w / 2 - $core_y0}] \
    -number_of_straps [expr {2 * $half / $lower_pitch}] -starts_with POWER
add_pdn_stripe -grid top -layer Metal5 -width $strap_w -spacing $gap \
    -pitch [expr {2 * $row_h}] -offset [expr {$bus_y0 + 2 * $half * $row_h + $strap_w / 2 - $core_y0}] \
    -number_of_straps $half -starts_with POWER
set bus_straps [expr {2 * $half / $lower_pitch + $half}]

# Metal5 pairs in the south strip, between the rails below its halo row
set south_rows [expr {round(($part_y0 - $core_y0) / $row_h) - 1}]
add_pdn_stripe -grid top -layer Metal5 -width $strap_w -spacing $gap \
    -pitch [expr {2 * $row_h}] -offset [expr {$row_h / 2}] \
    -number_of_straps [expr {$south_rows / 2}] -starts_with POWER

# Metal5 pairs across the west region, every 20 rows
# They are cut at the first partition, and pieces left in the channels join
# the channel straps.
set west_pitch [expr {20 * $row_h}]
set west_count [expr {int(($part_y1 - $part_y0) / $west_pitch)}]
set y [expr {$part_y0 + 9.5 * $row_h}]
add_pdn_stripe -grid top -layer Metal5 -width $strap_w -spacing $gap \
    -pitch $west_pitch -offset [expr {$y - $core_y0}] -number_of_straps $west_count -starts_with POWER

# TopMetal1 straps in the west region, the channels and any east margin
# Full height, from the south strip to the bus. The grid generator keeps its
# straps 3.28 um clear of a partition, so a channel pair stands 3.5 um from
# each side, 2 um apart.
set west_w 5.04
set west_gap 3.0
set west_x1 [microns [[[lindex $bands 0] getBBox] xMin]]
set straps {}
for {set x [expr {$core_x0 + 10.0}]} {$x + 2 * $west_w + $west_gap < $west_x1 - 10.0} {set x [expr {$x + 57.6}]} {
    lappend straps [list $x $west_w $west_gap]
}
foreach band $bands {
    set x0 [microns [[$band getBBox] xMax]]
    set x1 $core_x1
    foreach other $bands {
        set x [microns [[$other getBBox] xMin]]
        if {$x > $x0 && $x < $x1} {
            set x1 $x
        }
    }
    if {$x1 - $x0 < 4 * $edge_space} continue
    set width [expr {floor(($x1 - $x0 - 2 * $edge_space - $tm1_space) / 2 * 100) / 100}]
    set x [expr {$x0 + $edge_space}]
    if {$x1 == $core_x1} {
        # The generator wants room for a pair and a half beyond the first
        # strap's centre, so the pair at the core's edge is narrower.
        set width [expr {floor(($x1 - $x0 - $edge_space - $tm1_space) / 2.5 * 100) / 100}]
    }
    lappend straps [list $x $width $tm1_space]
}
foreach strap $straps {
    lassign $strap x width spacing
    add_pdn_stripe -grid top -layer TopMetal1 -width $width -spacing $spacing \
        -pitch [expr {2 * ($width + $spacing)}] -offset [expr {$x + $width / 2 - $core_x0}] \
        -number_of_straps 1 -starts_with POWER
}

# Partition stubs
# A TopMetal1 strap over each partition supply pin, which the partitions cut
# into a north piece (rails, bus) and a south piece (rails of the south
# strip). A piece under a pad of the other net is cut there.
foreach pin $stub_pins {
    lassign $pin name x0 x1
    add_pdn_stripe -grid top -layer TopMetal1 -width [expr {$x1 - $x0}] -nets $name \
        -pitch 100 -offset [expr {($x0 + $x1) / 2 - $core_x0}] -number_of_straps 1
}

# Vias
# Rails reach TopMetal1 through stacks; the Metal5 straps and the bus meet
# every TopMetal1 stub, strap and pad.
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {Metal5 TopMetal1}

# SRAM supply pins
# The bus crosses their vertical Metal4 pins.
define_pdn_grid -name sram -macro -cells $sram -halo {4 4}
add_pdn_connect -grid sram -layers {Metal4 Metal5}

# The block's only supply pins are the tap pads, so straps that reach the
# block's edge get none.
pdngen -dont_add_pins

# Stub feet
# The grid generator keeps its straps 3.28 um clear of the partitions, so
# each piece gets a foot that reaches 1 um into its pin. The generator's own
# connectivity check, which runs before this, reports the partitions as cut
# off.
proc stub_end {name x0 side} {
    set end ""
    foreach wire [[$::block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $::tm1} continue
            if {abs([microns [$box xMin]] - $x0) > 0.01} continue
            if {$side eq "north" && [microns [$box yMin]] > $::part_y1} {
                set y [microns [$box yMin]]
                if {$end eq "" || $y < $end} {
                    set end $y
                }
            } elseif {$side eq "south" && [microns [$box yMax]] < $::part_y0} {
                set y [microns [$box yMax]]
                if {$end eq "" || $y > $end} {
                    set end $y
                }
            }
        }
    }
    if {$end eq ""} {
        error "no $side stub over the $name pin of the partition at x $x0"
    }
    return $end
}

foreach pin $stub_pins {
    lassign $pin name x0 x1
    set bottom [stub_end $name $x0 north]
    supply_box [$block findNet $name] $x0 [expr {$part_y1 - 1.0}] $x1 [expr {$bottom + 0.5}]
}
foreach foot $column_feet {
    lassign $foot name x0 x1
    supply_box [$block findNet $name] $x0 [expr {$part_y1 - 1.0}] $x1 [expr {$column_y0 + 0.5}]
}
foreach pin $south_ends {
    lassign $pin name x0 x1
    set top [stub_end $name $x0 south]
    supply_box [$block findNet $name] $x0 [expr {$top - 0.5}] $x1 [expr {$part_y0 + 1.0}]
}

# Checks
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Report
set report [open $results/reports/pdn.rpt w]
puts $report [format "bus            %d x %.2f um Metal5 between the rails, y %.2f to %.2f" \
    [expr {2 * $bus_straps}] $strap_w $bus_y0 $bus_y1]
puts $report [format "south strip    %d x %.2f um Metal5 between the rails" \
    [expr {2 * ($south_rows / 2)}] $strap_w]
puts $report [format "tap pads       TopMetal1 %.1f x %.2f um" $pad_w [expr {$bus_y1 - $pad_y0}]]
foreach pad $pads {
    lassign $pad name x0 x1
    puts $report [format "  %s x %.2f to %.2f" $name $x0 $x1]
}
puts $report "tap Metal5     $tap_straps straps of $strap_w um beside the taps"
puts $report [format "tap columns    TopMetal1 %.1f um wide, y %.2f to %.2f" $pad_w $column_y0 $bus_y1]
puts $report "stubs          [llength $stub_pins] partition pins at the north edge, [llength $column_feet] under tap columns, [llength $south_ends] at the south edge"
foreach strap $straps {
    lassign $strap x width spacing
    puts $report [format "strap pair     TopMetal1 x %.2f, %.2f um wide, %.2f apart" $x $width $spacing]
}
foreach net [list $vdd $vss] {
    set vias 0
    set layers {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                incr vias
            } else {
                dict incr layers [[$box getTechLayer] getName]
            }
        }
    }
    puts $report "[$net getName]            $vias via arrays, shapes $layers"
}
close $report

write_db $results/pdn.odb
write_def $results/pdn.def
