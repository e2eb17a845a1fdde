# Clock arrivals at the top's sinks, by kind

# Rising edges only, late at the slow corner and early at the fast one. A
# partition's registers see its pin arrival plus the insertion delay that its
# timing view gives, which the report adds from the view's first table entry.
# A register on the falling edge shows half a period more.
proc view_insertion {lib type} {
    set text [read [set channel [open $lib]]]
    close $channel
    set pattern {timing_type : TYPE;\s*cell_rise\(\S+\) \{\s*values\("([0-9.]+)}
    if {![regexp [string map [list TYPE $type] $pattern] $text -> value]} {
        error "no $type arc in $lib"
    }
    return $value
}

proc report_clock_arrivals {file} {
    set out [open $file w]
    puts $out [format "%-10s %-22s %6s %8s %8s %8s %8s" clock kind sinks "late min" "late max" "early min" "early max"]
    foreach clock {clk tck} {
        set groups {}
        foreach pin [get_pins -hierarchical */*] {
            if {![get_property $pin is_register_clock] && [get_property [get_property $pin instance] is_macro] == 0} continue
            if {[get_property $pin direction] ne "input"} continue
            if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] < 0} continue
            set master [get_property [get_property $pin instance] ref_name]
            if {$master eq "ec_band"} {
                set kind partition
            } elseif {[string match RM_IHPSG13_* $master]} {
                set kind SRAM
            } elseif {[string match *lgcp* $master]} {
                set kind "clock gate"
            } else {
                set kind register
            }
            dict lappend groups $kind [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
        }
        dict for {kind arrivals} $groups {
            set late [lmap a $arrivals {lindex $a 0}]
            set early [lmap a $arrivals {lindex $a 1}]
            puts $out [format "%-10s %-22s %6d %8.3f %8.3f %8.3f %8.3f" $clock $kind [llength $arrivals] \
                [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
                [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
            if {$kind eq "partition"} {
                set slow [view_insertion $::env(BAND_LIB_SLOW) max_clock_tree_path]
                set fast [view_insertion $::env(BAND_LIB_FAST) min_clock_tree_path]
                puts $out [format "%-10s %-22s %6d %8.3f %8.3f %8.3f %8.3f" $clock "partition registers" \
                    [llength $arrivals] [expr {[tcl::mathfunc::min {*}$late] + $slow}] \
                    [expr {[tcl::mathfunc::max {*}$late] + $slow}] [expr {[tcl::mathfunc::min {*}$early] + $fast}] \
                    [expr {[tcl::mathfunc::max {*}$early] + $fast}]]
            }
        }
    }
    close $out
}
