# Full path reports and pin arrivals of lucerne_ec, flat, one mode at one corner

proc fail {text} {
    puts stderr "path_breakdown: $text"
    exit 1
}

proc need {path} {
    if {![file isfile $path]} {
        fail "$path is missing"
    }
    return $path
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    return $default
}

foreach name {MODE CORNER SDC LIBS TOP_NETLIST BAND_NETLIST TOP_SPEF BAND_SPEF REPORT} {
    if {[setting $name] eq ""} {
        fail "$name is not set"
    }
}
if {[setting QUERIES] eq "" && [setting TO] eq "" && [setting THROUGH] eq "" && [setting ARRIVALS] eq ""} {
    fail "none of QUERIES, TO, THROUGH or ARRIVALS is set"
}

set ::env(SIGNOFF_MODE) $::env(MODE)
set ::env(SIGNOFF_CORNER) $::env(CORNER)

# Parasitics
# A flat layout's SPEF may divide names with another character, as in flat_timing.tcl.
proc read_parasitics {path args} {
    set stream [open [need $path]]
    set head [read $stream 4096]
    close $stream
    if {![regexp -line {^\*DIVIDER\s+(\S)} $head -> divider]} {
        fail "$path has no *DIVIDER line"
    }
    if {$divider eq "/"} {
        read_spef {*}$args $path
    } elseif {[llength [info commands sta::set_path_divider]]} {
        sta::set_path_divider $divider
        read_spef {*}$args $path
        sta::set_path_divider /
    } else {
        fail "$path divides names with $divider, which this timer cannot be told"
    }
}

# Netlists
if {[catch {
    foreach lib $::env(LIBS) {
        read_liberty [need $lib]
    }
    read_verilog [need $::env(TOP_NETLIST)]
    read_verilog [need $::env(BAND_NETLIST)]
    link_design lucerne_ec
} message]} {
    fail $message
}

set copies {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "ec_band"} {
        lappend copies [get_full_name $cell]
    }
}
if {![llength $copies]} {
    fail "the top netlist holds no ec_band"
}

if {[catch {
    read_parasitics $::env(TOP_SPEF)
    foreach copy $copies {
        read_parasitics $::env(BAND_SPEF) -path $copy
    }
} message]} {
    fail $message
}

# Constraints
set ::clock_tree_built 1
if {[catch {
    foreach file $::env(SDC) {
        read_sdc [need $file]
    }
    set_propagated_clock [all_clocks]
} message]} {
    fail $message
}

set report [open $::env(REPORT) w]
puts $report "mode $::env(MODE), corner $::env(CORNER)"
puts $report "top [file normalize $::env(TOP_NETLIST)], SPEF [file normalize $::env(TOP_SPEF)]"

# Pins by pattern
# Every pattern must match, so that a renamed pin cannot drop out of a report unseen.
proc pins_of {patterns} {
    set found {}
    foreach pattern $patterns {
        if {![catch {sta::object_type $pattern} type] && $type in {Pin Port}} {
            lappend found $pattern
            continue
        }
        set pins [get_pins -quiet $pattern]
        if {![llength $pins]} {
            set pins [get_ports -quiet $pattern]
        }
        if {![llength $pins]} {
            fail "no pin or port matches $pattern"
        }
        lappend found {*}$pins
    }
    return $found
}

# One path report
#   path_report TITLE ?-from PATTERNS? ?-through PATTERNS? ?-to PATTERNS? ?-delay max|min? ?-count N?
proc path_report {title args} {
    set delay max
    set count 1
    set select {}
    foreach {option value} $args {
        switch -- $option {
            -from - -to {
                if {[llength $value]} {
                    lappend select $option [pins_of $value]
                }
            }
            -through {
                foreach group $value {
                    lappend select -through [pins_of $group]
                }
            }
            -delay {
                set delay $value
            }
            -count {
                set count $value
            }
            default {
                fail "path_report: unknown option $option"
            }
        }
    }
    set paths [find_timing_paths {*}$select -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    puts $::report "\n==== $title ($delay)"
    if {![llength $paths]} {
        puts $::report "no timed path"
        return
    }
    foreach path $paths {
        puts $::report [format "slack %.3f  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    # with_output_to_variable runs its body in another scope, so the redirect is opened here
    sta::redirect_string_begin
    set command [list report_checks {*}$select -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
        -sort_by_slack -fields {slew cap input_pins net fanout} -digits 3]
    set failed [catch $command message]
    set text [sta::redirect_string_end]
    if {$failed} {
        fail "$title: $message"
    }
    puts $::report $text
}

# Arrival and slack at each pin
#   arrivals TITLE PATTERNS
proc arrivals {title patterns} {
    puts $::report "\n==== $title"
    set columns {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall slack_max slack_min}
    puts $::report [format "%-64s %9s %9s %9s %9s %9s %9s" pin max_rise max_fall min_rise min_fall slack_max slack_min]
    foreach pin [pins_of $patterns] {
        set values {}
        foreach column $columns {
            lappend values [format_ns [get_property $pin $column]]
        }
        puts $::report [format "%-64s %9s %9s %9s %9s %9s %9s" [get_full_name $pin] {*}$values]
    }
}

# Every pin of each net, driver first
#   net_arrivals TITLE NETS
proc net_arrivals {title names} {
    set pins {}
    foreach name $names {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            fail "no net $name"
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        lappend pins {*}$drivers {*}$loads
    }
    arrivals $title $pins
}

proc format_ns {value} {
    if {[string is double -strict $value] && abs($value) < 1e6} {
        return [format %.3f $value]
    }
    return -
}

if {[setting QUERIES] ne ""} {
    source [need [setting QUERIES]]
} else {
    if {[setting TO] ne "" || [setting THROUGH] ne "" || [setting FROM] ne ""} {
        path_report "paths" -from [setting FROM] -through [setting THROUGH] -to [setting TO] \
            -delay [setting DELAY max] -count [setting COUNT 1]
    }
    if {[setting ARRIVALS] ne ""} {
        arrivals "arrivals" [setting ARRIVALS]
    }
}

close $report
exit 0
