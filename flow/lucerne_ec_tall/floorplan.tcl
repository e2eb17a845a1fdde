# Top-level floorplan of the 3:1 derivative: outline, partitions, delay-line SRAMs, pins and fences

source flow/lucerne_ec/views.tcl
read_lef $::env(BAND_LEF)
set results $::env(RESULTS)
file mkdir $results/reports

read_verilog $::env(NETLIST)
link_design lucerne_ec

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

# Partitions and SRAMs
set sram RM_IHPSG13_1P_256x32_c2_bm_bist
set bands {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "ec_band"} {
        lappend bands [$inst getName]
    } elseif {$master eq $sram} {
        lappend srams [$inst getName]
    }
}
set bands [lsort -dictionary $bands]
if {[llength $bands] != 4 || [llength $srams] != 4} {
    error "expected four ec_band and four $sram instances,\
        found [llength $bands] and [llength $srams]"
}
set band_master [[$block findInst [lindex $bands 0]] getMaster]
set part_w [microns [$band_master getWidth]]
set part_h [microns [$band_master getHeight]]

# Outline
# The block's outline and its regions come from the derivative's derivation
# at 52% whole-block utilization (flow/common/outline_tall.tcl): the west
# region, then the four partitions in a row with plain channels, the north
# strip over them (delay-line SRAMs over a logic row) and the south strip
# under them. The core is the whole block, so the partitions' slots are
# exactly the outline's. The partition's abstract must have the outline's
# size.
source flow/common/outline_tall.tcl
if {abs($part_w - $partition_width) > 0.005 || abs($part_h - $partition_height) > 0.005} {
    error "the partition's abstract is [format %.2f $part_w] x [format %.2f $part_h] um,\
        the block outline wants $partition_width x $partition_height"
}
set site_w $site_width
set row_h $row_height
set west_w $west_width
set channel $channel_width
set north_h $north_strip
set south_h $south_strip
set band_pitch [expr {$part_w + $channel}]
set die_w $block_width
set die_h $block_height
set core_w $die_w
set core_h $die_h

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_w $die_h] -core_area [list 0 0 $die_w $die_h]
source flow/common/tracks.tcl

# Scan flops
# The swap recreates every flop, so it runs before cells join their fences.
set ::scan_level lucerne_ec
source $::env(SCAN_SWAP_TCL)

set core_x0 0.0
set core_y0 0.0
set core_x1 $die_w
set core_y1 $die_h
set part_y $south_h
set north_y [expr {$part_y + $part_h}]

# Partitions
# One orientation for all four, west to east in name order.
set band_x {}
foreach name $bands {
    set x [expr {$core_x0 + $west_w + [llength $band_x] * $band_pitch}]
    lappend band_x $x
    place_macro -macro_name $name -location [list $x $part_y] -orientation R0 -exact
}

# Partition pin windows
# The delay-line SRAM of a band sits near its partition's north pin window,
# and the band's output pins under its partition's result pins.
proc pin_centre {master patterns} {
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set wanted 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted 1
            }
        }
        if {!$wanted} continue
        foreach mpin [$mterm getMPins] {
            set box [$mpin getBBox]
            set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        error "ec_band has no pins matching $patterns"
    }
    expr {$sum / $count / $::dbu}
}
set north_centre [pin_centre $band_master {frame_* cfg_* bist_*}]
set south_centre [pin_centre $band_master {result_*}]

set north_x0 ""
set north_x1 ""
foreach mterm [$band_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [string match result_* [$mterm getName]]} continue
    foreach mpin [$mterm getMPins] {
        set box [$mpin getBBox]
        set x0 [microns [$box xMin]]
        set x1 [microns [$box xMax]]
        if {$north_x0 eq "" || $x0 < $north_x0} {
            set north_x0 $x0
        }
        if {$north_x1 eq "" || $x1 > $north_x1} {
            set north_x1 $x1
        }
    }
}

# Pin order
# pin_order.csv lists the north and south edges west to east and the west
# edge north to south. A band's receive stream lies west of its SRAM and its
# transmit stream east of it, so the SRAM's pin edge has the feeder below it.
# The north edge is 1,039 um shorter than on the 5:1 outline, and band 3's
# SRAM stands only 50 um from its slot's west end, so the stream pins take
# four Metal4 tracks a pin there instead of six, and a receive stream may
# reach west into the channel and its neighbour's slot.
set pin_pitch 1.92
set south_pitch 2.88
set pin_gap 28.80
set west_pitch 3.36
set order [open [file join [file dirname [info script]] pin_order.csv]]
gets $order
set groups {}
while {[gets $order line] >= 0} {
    lassign [split $line ,] edge group pin
    dict lappend groups "$edge $group" $pin
}
close $order

# Delay-line SRAMs
# R0 puts the pin edge at the bottom, facing the logic row and the partition.
# The band of each SRAM is the first number in its instance name. Each SRAM
# stands over its partition's whole north pin window, as near its middle as
# it can, and keeps clear of the tap columns, whose current would otherwise
# take the SRAM's own supply pins as a path. The window's offset was chosen
# so that every band has such a place. Among those places the SRAM takes the
# one with the least of its width over a tap's row-free zone, because the
# logic row under its pin edge holds its read registers: with bands 1 and 2
# nearest the window's middle, a read gate of band 2 was pushed 240 um across
# tap 3's zone and the read path missed setup by 0.57 ns after routing.
set sram_master [[ord::get_db] findMaster $sram]
set sram_w [microns [$sram_master getWidth]]
set sram_h [microns [$sram_master getHeight]]
set sram_y [expr {$core_y1 - [snap_up $sram_h $row_h]}]
set tap_reach [expr {$tap_pad_gap / 2 + $tap_pad_width + $tap_sram_clearance}]
foreach name $srams {
    if {![regexp {(\d+)} $name -> b]} {
        error "no band number in SRAM instance $name"
    }
    set slot_x0 [lindex $band_x $b]
    set low [expr {$slot_x0 + $north_x1 - $sram_w}]
    set high [expr {$slot_x0 + $north_x0}]
    set wanted [expr {$slot_x0 + $north_centre - $sram_w / 2}]
    set best ""
    set best_cost ""
    for {set x [expr {ceil($low / $site_w) * $site_w}]} {$x <= $high} {set x [expr {$x + $site_w}]} {
        set clear 1
        set zone 0.0
        foreach tap $tap_x {
            if {$x < $tap + $tap_reach && $x + $sram_w > $tap - $tap_reach} {
                set clear 0
                break
            }
            set zone [expr {$zone + max(0.0, min($x + $sram_w, $tap + $tap_row_clearance) - max($x, $tap - $tap_row_clearance))}]
        }
        set cost [list [expr {round($zone)}] [expr {abs($x - $wanted)}]]
        if {$clear && ($best eq "" || [lindex $cost 0] < [lindex $best_cost 0]
                || ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1]))} {
            set best $x
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "no place for SRAM $name over band $b's pin window clear of the tap columns"
    }
    dict set sram_x $b $best
    place_macro -macro_name $name -location [list $best $sram_y] -orientation R0 -exact
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Rows
# A 4 um halo keeps cells off the macros' pin edges.
cut_rows -halo_width_x 4 -halo_width_y 4 -row_min_width 40

# Tap regions
# Next to a tap the Metal5 bus carries the tap's current east and west, and
# any rail that joins the grid at two places beside it takes a share in
# proportion to its conductance: with the bus at 47.5% of its limit, such
# rails reached 91% of theirs on the 5:1 layout. The north strip therefore
# has no rows within tap_row_clearance of a tap (120 um here, scaled with the
# tap spacing in flow/common/outline_tall.tcl), where the bus current is
# highest, and the power grid adds Metal5 there in place of the rails.
set tap_min_row 40.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMin]] < $north_y} continue
    set row_x0 [microns [$box xMin]]
    set row_x1 [microns [$box xMax]]
    set pieces [list [list $row_x0 $row_x1]]
    foreach tap $tap_x {
        set cut_x0 [expr {floor(($tap - $tap_row_clearance) / $site_w) * $site_w}]
        set cut_x1 [expr {ceil(($tap + $tap_row_clearance) / $site_w) * $site_w}]
        set kept {}
        foreach piece $pieces {
            lassign $piece x0 x1
            if {$x1 <= $cut_x0 || $x0 >= $cut_x1} {
                lappend kept $piece
                continue
            }
            if {$x0 < $cut_x0} {
                lappend kept [list $x0 $cut_x0]
            }
            if {$x1 > $cut_x1} {
                lappend kept [list $cut_x1 $x1]
            }
        }
        set pieces $kept
    }
    if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list $row_x0 $row_x1]} continue
    set site [$row getSite]
    set orient [$row getOrient]
    set name [$row getName]
    set row_y [lindex [$row getOrigin] 1]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
        lassign $piece x0 x1
        if {$x1 - $x0 < $tap_min_row} continue
        set count [expr {round(($x1 - $x0) / $site_w)}]
        odb::dbRow_create $block ${name}_tap$index $site [expr {round($x0 * $::dbu)}] $row_y $orient HORIZONTAL \
            $count [$site getWidth]
        incr index
    }
}

# Channels
# They hold only supply straps, so no cell may be placed there.
for {set b 0} {$b < 3} {incr b} {
    set x0 [expr {[lindex $band_x $b] + $part_w}]
    set x1 [lindex $band_x [expr {$b + 1}]]
    create_blockage -region [list $x0 $part_y $x1 $north_y]
}

# Stream pin places
# A band's receive pins go west of its SRAM and its transmit pins east of
# it. Where the west side lies in a tap's row-free zone and the east side
# does not, the receive pins go east too, ahead of the transmit pins: band
# 0's receive stage otherwise sat 120 um from its pins, beyond tap 0's zone,
# and its wires crossed the SRAM under the full half of the bus, at up to
# 900% of the routing capacity at global placement.
proc in_tap_zone {x0 x1} {
    foreach tap $::tap_x {
        if {$x0 < $tap + $::tap_row_clearance && $x1 > $tap - $::tap_row_clearance} {
            return 1
        }
    }
    return 0
}

set stream_x {}
for {set b 0} {$b < 4} {incr b} {
    set rx_span [expr {([llength [dict get $groups "north rx$b"]] - 1) * $pin_pitch}]
    set tx_span [expr {([llength [dict get $groups "north tx$b"]] - 1) * $pin_pitch}]
    set west_x [expr {[dict get $sram_x $b] - $pin_gap - $rx_span}]
    set east_x [expr {[dict get $sram_x $b] + $sram_w + $pin_gap}]
    if {[in_tap_zone $west_x [expr {$west_x + $rx_span}]] && ![in_tap_zone $east_x [expr {$east_x + $rx_span}]]} {
        dict set stream_x rx$b $east_x
        dict set stream_x tx$b [expr {$east_x + $rx_span + $pin_gap}]
    } else {
        dict set stream_x rx$b $west_x
        dict set stream_x tx$b $east_x
    }
}

# Pins
dict for {key pins} $groups {
    lassign $key edge group
    set count [llength $pins]
    regexp {(\d+)} $group -> b
    switch -glob -- $edge,$group {
        north,rx* - north,tx* {
            set x [dict get $stream_x $group]
        }
        south,out* {
            set x [expr {[lindex $band_x $b] + $south_centre - ($count - 1) * $south_pitch / 2}]
        }
        west,* {
            set y [expr {($core_y0 + $core_y1) / 2 + ($count - 1) * $west_pitch / 2}]
            set y [expr {round($y / 0.42) * 0.42}]
        }
        default {
            error "pin_order.csv: no rule for group $group on the $edge edge"
        }
    }
    foreach pin $pins {
        if {[$block findBTerm $pin] eq "NULL"} {
            error "pin_order.csv names $pin, which the netlist lacks"
        }
        if {$edge eq "west"} {
            place_pin -pin_name $pin -layer Metal3 -location [list 0.5 $y] -pin_size {1.0 0.4} \
                -force_to_die_boundary
            set y [expr {$y - $west_pitch}]
        } else {
            set x [expr {round($x / $site_w) * $site_w}]
            set y [expr {$edge eq "north" ? $die_h : 0}]
            place_pin -pin_name $pin -layer Metal4 -location [list $x $y] -pin_size {0.4 1.0} \
                -force_to_die_boundary
            set x [expr {$x + ($edge eq "north" ? $pin_pitch : $south_pitch)}]
        }
    }
}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins missing from pin_order.csv: $unplaced"
}

# Receive pins may reach into the neighbour's slot, so the groups must
# still follow each other along the north edge.
set previous ""
dict for {key pins} $groups {
    if {[lindex $key 0] ne "north"} continue
    foreach pin $pins {
        set box [lindex [[lindex [[$block findBTerm $pin] getBPins] 0] getBoxes] 0]
        set x [microns [$box xMin]]
        if {$x < 0 || [microns [$box xMax]] > $die_w} {
            error "pin $pin at x $x lies off the north edge"
        }
        if {$previous ne "" && $x - [lindex $previous 1] < $pin_pitch - 0.01} {
            error "pin $pin at x $x crowds [lindex $previous 0] on the north edge"
        }
        set previous [list $pin $x]
    }
}

# Pin places for the neighbours
set table [open $results/reports/pins.csv w]
puts $table "edge,pin,x,y,layer"
dict for {key pins} $groups {
    set edge [lindex $key 0]
    foreach pin $pins {
        set box [lindex [[lindex [[$block findBTerm $pin] getBPins] 0] getBoxes] 0]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        puts $table [format "%s,%s,%.3f,%.3f,%s" $edge $pin $x $y [[$box getTechLayer] getName]]
    }
}
close $table

# Placement fences
# Each band's logic goes to fences over its own partition in the north and
# south strips, and the TAP, BIST controller, decoder and reset entry to a
# fence in the west region. A cell outside every fence may not enter one, so
# the fences stop short of the partitions' ends (and 20 um short of the west
# region's edge) and leave room between them for logic that several fences
# share. A north fence runs from 20 um west of its band's receive pins or
# SRAM to 20 um east of its transmit pins, rather than over its
# partition: on this outline band 3's receive pins lie west of its slot, and
# with fences over the slots less 100 um band 0's feeder lacked 700 um2 of
# rows and band 3's input stage was squeezed beside its SRAM (200% of the
# routing capacity at global placement).
set fence_margin 100.0
set pin_fence_margin 20.0

proc fence {name x0 y0 x1 y1} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
        [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
    odb::dbGroup_create $region $name
}

set west_x1 [expr {$core_x0 + $west_w - 20.0}]
dict set fences west [fence west $core_x0 $core_y0 $west_x1 $core_y1]
for {set b 0} {$b < 4} {incr b} {
    set x0 [expr {min([dict get $stream_x rx$b], [dict get $sram_x $b]) - $pin_fence_margin}]
    set x1 [expr {[dict get $stream_x tx$b] + ([llength [dict get $groups "north tx$b"]] - 1) * $pin_pitch + $pin_fence_margin}]
    dict set fences north$b [fence north$b $x0 $north_y $x1 $core_y1]
    set x0 [expr {[lindex $band_x $b] + $fence_margin}]
    set x1 [expr {[lindex $band_x $b] + $part_w - $fence_margin}]
    dict set fences south$b [fence south$b $x0 $core_y0 $x1 $part_y]
}

# Anchors
# Synthesis keeps unit names on registers only. A register joins the fence of
# its unit: the band is the first number in the unit name, output units go
# south, and units without a number go west. SRAMs, partition pins and ports
# anchor their fence too.
proc unit_fence {name} {
    set unit [lindex [split $name ./] 0]
    if {$unit eq $name} {
        return ""
    }
    if {![regexp {(\d+)} $unit -> b]} {
        return west
    }
    expr {[string match -nocase *out* $unit] ? "south$b" : "north$b"}
}

dict for {key pins} $groups {
    lassign $key edge group
    regexp {(\d+)} $group -> b
    set name [expr {$edge eq "west" ? "west" : "$edge$b"}]
    foreach pin $pins {
        dict set port_fence $pin $name
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue
    set name [unit_fence [$inst getName]]
    if {$name ne ""} {
        [dict get $fences $name] addInst $inst
    }
}

proc load_fence {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        regexp {(\d+)} [$inst getName] -> b
        if {[string match result_* [[$iterm getMTerm] getName]]} {
            return south$b
        }
        return north$b
    }
    set group [$inst getGroup]
    expr {$group eq "NULL" ? "" : [$group getName]}
}

# Pipeline registers
# The stages along the strip (BIST broadcast, band registers, flags) have no
# unit name. Each goes to the band whose fenced cells, ports or macros it
# reaches through gates, forwards or backwards, most often; only a register
# that reaches no band goes west. Other stages do not count, so a chain of
# stages does not drag its neighbours along.
proc cell_fence {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getInst] getGroup] ne "NULL"} {
        return [load_fence $iterm]
    }
    return ""
}

proc reached_fences {start} {
    set found {}
    foreach direction {forward backward} {
        set front [list $start]
        set seen [dict create $start 1]
        for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
            set next {}
            foreach inst $front {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET}} continue
                    if {$direction eq "forward" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
                    foreach other [$net getITerms] {
                        set cell [$other getInst]
                        if {[dict exists $seen $cell]} continue
                        if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
                        dict set seen $cell 1
                        set name [cell_fence $other]
                        if {$name ne ""} {
                            dict incr found $name
                        } elseif {![[$cell getMaster] isSequential]} {
                            lappend next $cell
                        }
                    }
                    foreach bterm [$net getBTerms] {
                        if {[dict exists $::port_fence [$bterm getName]]} {
                            dict incr found [dict get $::port_fence [$bterm getName]]
                        }
                    }
                }
            }
            set front $next
        }
    }
    return $found
}

set stages {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$inst getGroup] ne "NULL"} continue
    set found [reached_fences $inst]
    set band_hits [dict filter $found key {[ns]*}]
    if {[dict size $band_hits]} {
        dict set stages $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $band_hits] 0]
    } elseif {[dict exists $found west]} {
        dict set stages $inst west
    }
}
dict for {inst name} $stages {
    [dict get $fences $name] addInst $inst
}

# Cones
# A gate joins a fence when everything it drives is in that fence, and the
# rule runs again until nothing changes, so each register's input cone follows
# the register.
proc assign_cones {} {
    set count 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getGroup] ne "NULL" || [$master isSequential]} continue
        set targets {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend targets [load_fence $load]
                }
            }
            foreach bterm [$net getBTerms] {
                set name [$bterm getName]
                lappend targets [expr {[dict exists $::port_fence $name] ? [dict get $::port_fence $name] : ""}]
            }
        }
        set targets [lsort -unique $targets]
        if {[llength $targets] == 1 && [lindex $targets 0] ne ""} {
            [dict get $::fences $targets] addInst $inst
            incr count
        }
    }
    return $count
}

while {[assign_cones] > 0} {}

set free 0
set free_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set group [$inst getGroup]
    if {$group eq "NULL"} {
        incr free
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        set free_area [expr {$free_area + $area}]
    } else {
        dict incr members [$group getName]
    }
}

# Report
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cell_count
}
set sram_area [expr {$sram_w * $sram_h}]
set band_area [expr {$part_w * $part_h}]
set core_area [expr {$core_w * $core_h}]
set top_free [expr {$core_area - 4 * $band_area - 4 * $sram_area}]

set report [open $results/reports/floorplan.rpt w]
puts $report [format "die            %.2f x %.2f um" $die_w $die_h]
puts $report [format "core           %.2f x %.2f um, %.3f mm2" $core_w $core_h [expr {$core_area / 1e6}]]
puts $report [format "partition      %.2f x %.2f um, pitch %.2f, channel %.2f" \
    $part_w $part_h $band_pitch [expr {$band_pitch - $part_w}]]
puts $report [format "west region    %.2f um wide" $west_w]
puts $report [format "north strip    %.2f um, SRAM row at y %.2f" $north_h $sram_y]
puts $report [format "south strip    %.2f um" $south_h]
puts $report "partitions     x [join [lmap x $band_x {format %.2f $x}]], y [format %.2f $part_y]"
puts $report "SRAMs          x [join [lmap b {0 1 2 3} {format %.2f [dict get $sram_x $b]}]]"
puts $report [format "top cells      %d, %.0f um2, %.1f%% of the top's own area with its SRAMs" \
    $cell_count $cell_area [expr {100 * ($cell_area + 4 * $sram_area) / $top_free}]]
dict for {name count} $members {
    puts $report [format "fence %-8s %d cells" $name $count]
}
puts $report [format "free cells     %d, %.0f um2" $free $free_area]
puts $report "timing views   $band_timing"
close $report

write_db $results/floorplan.odb
write_def $results/floorplan.def
