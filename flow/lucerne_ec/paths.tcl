# Failing setup paths of the top, listed with their cause

# The cause is read from the names and the distance between the path's ends,
# so that each can go back to the RTL: the reset tree, the scan enable, the
# BIST broadcast, the configuration registers, long wires along the strip,
# partition ports, SRAM reads, or logic depth.
proc pin_location {name} {
    set parts [split $name /]
    if {[llength $parts] == 1} {
        lassign [[$::block findBTerm $name] getFirstPinLocation] placed x y
        return [list $x $y]
    }
    set box [[$::block findInst [join [lrange $parts 0 end-1] /]] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc path_cause {group start end distance} {
    set ends "$start $end"
    if {$group eq "asynchronous" || [regexp {/RESET_B$|u_reset_sync} $ends] || $start in {rst_n test_mode}} {
        return "reset tree"
    }
    if {$start eq "scan_en"} {
        return "scan enable"
    }
    if {[regexp -nocase {cfg|decoder} $ends]} {
        return "configuration registers"
    }
    if {[regexp -nocase {bist|stage_} $ends]} {
        return "BIST broadcast"
    }
    if {$distance > 1000} {
        return "long wire along the strip"
    }
    if {[regexp {^u_band\d+/} $start] || [regexp {^u_band\d+/} $end]} {
        return "partition port"
    }
    if {[regexp {A_DOUT} $start]} {
        return "SRAM read"
    }
    return "logic depth"
}

# One line a failing endpoint in LISTING, and the count and worst slack of
# each cause appended to SUMMARY
proc report_failing_paths {listing summary title} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max 0]
    set causes {}
    set out [open $listing w]
    puts $out [format "%8s %7s %5s  %-26s %s -> %s" slack um bufs cause start end]
    foreach path_end $paths {
        # The start is the first pin after the clock network
        set pins [[$path_end path] pins]
        while {[regexp {^(clk|tck)$|/G?CLK$} [get_full_name [lindex $pins end]]]} {
            set pins [lrange $pins 0 end-1]
        }
        set start [get_full_name [lindex $pins end]]
        set end [get_full_name [lindex $pins 0]]
        lassign [pin_location $start] x0 y0
        lassign [pin_location $end] x1 y1
        set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        set repeaters 0
        foreach pin $pins {
            if {[regexp {^(load_slew|fanout|wire|max_length|split)\d+/X$} [get_full_name $pin]]} {
                incr repeaters
            }
        }
        set slack [sta::time_sta_ui [$path_end slack]]
        set cause [path_cause [$path_end path_group] $start $end $distance]
        dict lappend causes $cause $slack
        puts $out [format "%8.3f %7.0f %5d  %-26s %s -> %s" $slack $distance $repeaters $cause $start $end]
    }
    close $out

    set out [open $summary a]
    puts $out "\n$title"
    if {![dict size $causes]} {
        puts $out "no failing endpoint"
    }
    dict for {cause slacks} $causes {
        puts $out [format "%-26s %5d endpoints, worst %8.3f ns" $cause [llength $slacks] \
            [tcl::mathfunc::min {*}$slacks]]
    }
    close $out
}
