# Block and partition outline of the 3:1 derivative, from the same measured area

# Kit grid (CoreSite)
set site_width 0.48
set row_height 3.78

proc snap_up {value grid} {
    format %.3f [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_near {value grid} {
    format %.3f [expr {round($value / $grid) * $grid}]
}

# Measured area
# The same cells and SRAMs as the 5:1 layout (flow/common/outline.tcl). The
# clear adds about 4,000 um2 to the top's own cells, well inside the top's
# allowance for scan, tree and repair.
set band_cell_area 230000.0
set top_cell_area 125000.0
set band_sram_area [expr {2 * 702.83 * 136.97 + 419.95 * 136.97}]
set top_sram_area [expr {4 * 416.64 * 118.78}]
set sram_area [expr {4 * $band_sram_area + $top_sram_area}]
set utilization 0.52

# Block outline
# The chip's slot is about 1,200 um high, so the aspect is 3:1 with the long
# axis east-west. The height is taken in whole rows.
set aspect 3.0
set block_area [expr {(4 * $band_cell_area + $top_cell_area + $sram_area) / $utilization}]
set block_height [snap_near [expr {sqrt($block_area / $aspect)}] $row_height]

# Partition width
# The west region, channels and partition margins are those of the 5:1
# layout.
set west_width [snap_up 100.0 $site_width]
set channel_width [snap_up 20.0 $site_width]
set partition_margin_x 0.96
set partition_margin_y 3.78
set partition_core_width [snap_near [expr {($block_area / $block_height - $west_width - 3 * $channel_width) / 4 - 2 * $partition_margin_x}] $site_width]
set partition_width [format %.3f [expr {$partition_core_width + 2 * $partition_margin_x}]]
set block_width [format %.3f [expr {$west_width + 4 * $partition_width + 3 * $channel_width}]]

# Strips and partition height
# The north strip holds the delay-line SRAMs over a logic row, the south
# strip the output stages. On this outline the taps' row-free zones take
# 480 um of band 1's 880 um slot, and the rows left under and beside its
# SRAM held 22,100 um2 against the 23,500 um2 that its feeder needs with
# padding, so the logic row is 60 um tall rather than the 5:1 layout's 45 um,
# which gives band 1 about 32,500 um2.
set north_strip [snap_up 180.0 $row_height]
set south_strip [snap_up 30.0 $row_height]
set partition_height [format %.3f [expr {$block_height - $north_strip - $south_strip}]]
set partition_core_height [format %.3f [expr {$partition_height - 2 * $partition_margin_y}]]

# Supply taps
# Five VDD and five VSS pads, a VDD pad west and a VSS pad east of
# x = (2i+1)W/10, now 720 um apart. Each tap still feeds a fifth of the load,
# so the bus carries the same current next to a tap, and it falls to the
# same fraction at the same fraction of the half spacing. The rows kept clear
# of a tap shrink with the spacing, 150 um x 360 / 464 = 116 um, which we
# round up to 120 um.
set tap_count 5
set tap_pad_width 10.0
set tap_pad_gap 2.0
set tap_sram_clearance 20.0
set tap_row_clearance 120.0
set tap_x {}
for {set i 0} {$i < $tap_count} {incr i} {
    lappend tap_x [expr {(2 * $i + 1) * $block_width / (2 * $tap_count)}]
}

# Band slots
set band_x {}
for {set b 0} {$b < 4} {incr b} {
    lappend band_x [expr {$west_width + $b * ($partition_width + $channel_width)}]
}

# North pin window
# The partition is one design, so its north window has one offset, while
# the taps fall at a different offset in each band's slot. Each band's
# delay-line SRAM must stand over the window and keep clear of the tap
# columns, so the window is the span that every band's SRAM can cover. We
# take the middle of the offsets that leave room for a window of
# pin_window um in all four bands.
set delay_sram_width 416.64
set pin_window 160.0
set tap_reach [expr {$tap_pad_gap / 2 + $tap_pad_width + $tap_sram_clearance}]

proc sram_clear {x0} {
    foreach tap $::tap_x {
        if {$x0 < $tap + $::tap_reach && $x0 + $::delay_sram_width > $tap - $::tap_reach} {
            return 0
        }
    }
    return 1
}

proc window_fits {offset} {
    set end [expr {$offset + $::pin_window}]
    foreach slot $::band_x {
        set found 0
        for {set x [expr {$slot + $end - $::delay_sram_width}]} {$x <= $slot + $offset + 1e-6} {set x [expr {$x + $::site_width}]} {
            if {[sram_clear $x]} {
                set found 1
                break
            }
        }
        if {!$found} {
            return 0
        }
    }
    return 1
}

set window_offsets {}
for {set offset 0.0} {$offset + $pin_window <= $partition_width} {set offset [expr {$offset + $site_width}]} {
    if {[window_fits $offset]} {
        lappend window_offsets $offset
    }
}
if {![llength $window_offsets]} {
    error "no north pin window of $pin_window um that every band's delay-line SRAM can stand over"
}
set window_first [lindex $window_offsets 0]
set window_last [lindex $window_offsets end]
set pin_window_x0 [snap_near [expr {($window_first + $window_last) / 2}] $site_width]
set pin_window_x1 [format %.3f [expr {$pin_window_x0 + $pin_window}]]

# Partition regions
# The state SRAM leaves the north edge to the pins and the logic that takes
# the frames, in a zone this tall.
set north_zone 150.0
