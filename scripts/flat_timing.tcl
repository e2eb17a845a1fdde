# Flat timing of lucerne_ec with every partition copy in place, one mode at one corner

proc fail {text} {
    puts stderr "flat_timing: $text"
    exit 1
}

proc need {path} {
    if {![file isfile $path]} {
        fail "$path is missing"
    }
    return $path
}

foreach name {MODE CORNER SDC LIBS TOP_NETLIST BAND_NETLIST TOP_SPEF BAND_SPEF REPORT PATHS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
set mode $::env(MODE)
set corner $::env(CORNER)

# What sign-off's own sessions give the SDC
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner

# Parasitics
# Sign-off writes a flat layout's SPEF with another divider where a name holds a
# slash. The timer must then be told, and not every timer can be.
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
# The partition's module comes from its own netlist, never from its timing view,
# so no Liberty of the partition is read.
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
        if {![get_property $cell is_hierarchical]} {
            fail "[get_full_name $cell] is linked to a timing view, not to the partition's netlist"
        }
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

# Nets across a partition pin
# The timer reports a net as annotated once its driver's side is, so a missing
# half on the far side of a partition pin would pass unseen. Each half must
# stand in its own level's SPEF.
proc spef_nets {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    set names [dict create]
    foreach {- index name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)$} $text] {
        dict set names *$index [string map {\\ {}} $name]
    }
    set nets [dict create]
    foreach {- name} [regexp -all -inline -line {^\*D_NET\s+(\S+)} $text] {
        dict set nets [expr {[dict exists $names $name] ? [dict get $names $name] : [string map {\\ {}} $name]}] 1
    }
    return $nets
}

set top_nets [spef_nets $::env(TOP_SPEF)]
set band_nets [spef_nets $::env(BAND_SPEF)]
set halves {}
foreach copy $copies {
    foreach pin [get_pins $copy/*] {
        set port [get_name $pin]
        set inner [get_nets -quiet $copy/$port]
        if {$inner ne "" && [llength [get_pins -quiet -of_objects $inner]] && ![dict exists $band_nets $port]} {
            lappend halves "$port inside $copy"
        }
        set outer [get_nets -quiet -of_objects $pin]
        if {$outer ne "" && [llength [get_pins -quiet -of_objects $outer]] > 1 && ![dict exists $top_nets [get_full_name $outer]]} {
            lappend halves "[get_full_name $outer] at $copy/$port"
        }
    }
}
if {[llength $halves]} {
    fail "[llength $halves] nets across partition pins have no parasitics on one side, first [lindex $halves 0]"
}

# Every driver that has a load must carry parasitics. Unused SRAM outputs have none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach {- name} [regexp -all -inline -line {^\s+(\S+)$} $annotation] {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    fail "[llength $bare] loaded drivers have no parasitics, first [lindex $bare 0]"
}

# Constraints
# The tree is built, so the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
if {[catch {
    foreach file $::env(SDC) {
        read_sdc [need $file]
    }
    set_propagated_clock [all_clocks]
} message]} {
    fail $message
}

# Slack
set line [format "%-6s %-16s" $mode $corner]
set failed 0
foreach check {setup hold} side {max min} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
        fail "$mode at $corner: no $check path is timed"
    }
    append line [format "  %-5s %8.3f %10.3f" $check $worst $total]
    if {$worst < 0} {
        set failed 1
    }
}

report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3 > $::env(PATHS)
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $::env(PATHS)

# Paths across the partition pins, into the partitions and out of them
# Clock, reset, test and scan pins are left out, so these are the data paths
# of functional use.
set across [open $::env(PATHS) a]
foreach direction {input output} name {"into the partitions" "out of the partitions"} {
    set pins {}
    foreach copy $copies {
        foreach pin [get_pins $copy/* -filter "direction == $direction"] {
            if {![regexp {^(clk|rst_n|scan_en|test_mode|scan_in.*|scan_out.*)$} [get_name $pin]]} {
                lappend pins $pin
            }
        }
    }
    foreach check {setup hold} side {max min} {
        set path [lindex [find_timing_paths -through $pins -path_delay $side -sort_by_slack] 0]
        if {$path eq ""} {
            puts $across [format "across  %-22s %-5s  no timed path" $name $check]
            continue
        }
        puts $across [format "across  %-22s %-5s %8.3f  %s to %s" $name $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $across

set stream [open $::env(REPORT) w]
puts $stream "$line  [expr {$failed ? "FAIL" : "PASS"}]"
close $stream
exit $failed
