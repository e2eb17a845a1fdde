# SRAM clocks ahead of their read registers (doc/plan.rst, "160 MHz grade")

# Clock pins of the kit's SRAMs, by instance
proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[string match *CLK [[$iterm getMTerm] getName]]} {
                dict lappend pins [$inst getName] $iterm
            }
        }
    }
    return $pins
}

proc detach_sram_clocks {} {
    set ::sram_clock_nets {}
    set count 0
    dict for {name iterms} [sram_clock_pins] {
        foreach iterm $iterms {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "sram_clock: $name/[[$iterm getMTerm] getName] is on no net"
            }
            dict set ::sram_clock_nets $name [$net getName]
            $iterm disconnect
            incr count
        }
    }
    puts "sram_clock: $count clock pins of [dict size $::sram_clock_nets] SRAMs taken off the clock net"
}

# Clock pins of the registers whose data comes from (read) or goes to (input)
# an SRAM's pins, at most a few gates away
proc sram_register_clocks {inst_name side} {
    if {$side eq "read"} {
        set outputs [get_pins -quiet $inst_name/*DOUT*]
        set ends [get_fanout -from $outputs -endpoints_only -flat]
    } else {
        set inputs {}
        foreach pattern {A_ADDR* A_DIN* A_MEN A_WEN A_REN B_ADDR* B_DIN* B_MEN B_WEN B_REN} {
            foreach pin [get_pins -quiet $inst_name/$pattern] {
                lappend inputs $pin
            }
        }
        set ends [get_fanin -to $inputs -startpoints_only -flat]
    }
    set clocks {}
    foreach pin $ends {
        # Ports have no instance
        if {[catch {get_property $pin instance} inst] || $inst eq ""} {
            continue
        }
        if {[get_property $inst is_macro] || [get_property $inst is_hierarchical]} {
            continue
        }
        foreach clock_pin [get_pins -quiet -of_objects $inst] {
            if {[get_property $clock_pin is_register_clock]} {
                lappend clocks $clock_pin
            }
        }
    }
    return [lsort -unique $clocks]
}

proc mean_arrival {pins which} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin $which]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        return ""
    }
    return [expr {$sum / $count}]
}

# Tree buffers of the ungated clk tree, with their output pin, output net,
# sink count and place. A buffer on an inverted branch gets its rising edge
# from the clock's fall, half a period later, and is left out.
proc clk_tree_taps {} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^clkbuf_.*_clk$} $name]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [get_pins $name/[[$iterm getMTerm] getName]]
            set rise [get_property $pin arrival_max_rise]
            set fall [get_property $pin arrival_max_fall]
            if {$rise eq "" || $fall eq "" || $rise > $fall} {
                continue
            }
            set sinks [llength [[$iterm getNet] getITerms]]
            lassign [$iterm getAvgXY] found x y
            lappend taps [list $name [$iterm getNet] $rise [expr {$sinks - 1}] $x $y]
        }
    }
    return $taps
}

# Tree buffers left with no load once the SRAMs have moved off their nets
proc remove_idle_clock_buffers {} {
    set block [ord::get_db_block]
    set removed 1
    set count 0
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![string match clkbuf_* [$inst getName]]} {
                continue
            }
            set out [$inst findITerm X]
            if {$out eq "NULL"} {
                set out [$inst findITerm Y]
            }
            if {$out eq "NULL" || [$out getNet] eq "NULL"} {
                continue
            }
            set net [$out getNet]
            if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                set removed 1
                incr count
            }
        }
    }
    puts "sram_clock: $count clock buffers left without load removed"
}

# A tap is taken only where the clk port reaches it through tree buffers and
# inverters alone, never through a clock gate, which would stop the SRAM
# with its gate's registers.
proc ungated_tap {block name} {
    set inst [$block findInst $name]
    for {set depth 0} {$depth < 64} {incr depth} {
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input $iterm
            }
        }
        if {$input eq ""} {
            return 0
        }
        set net [$input getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "clk"} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]]
                || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            return 0
        }
        set inst $driver
    }
    return 0
}

# lead: ns ahead of the read registers' mean arrival at the slow corner
# max_distance: um from a tree buffer to the SRAM's clock pins
proc attach_sram_clocks {lead max_distance buffer_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    if {$master eq "NULL"} {
        error "sram_clock: no cell $buffer_master"
    }
    set dbu [$block getDbUnitsPerMicron]
    estimate_parasitics -placement
    set taps [clk_tree_taps]
    if {[llength $taps] == 0} {
        error "sram_clock: the clk tree has no buffers to take a clock from"
    }
    set plan {}
    dict for {name iterms} [sram_clock_pins] {
        set read [mean_arrival [sram_register_clocks $name read] arrival_max_rise]
        if {$read eq ""} {
            error "sram_clock: $name has no read registers with a clock arrival"
        }
        set target [expr {$read - $lead}]
        # The pins' mean place
        set px 0
        set py 0
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found x y
            incr px $x
            incr py $y
        }
        set px [expr {$px / [llength $iterms]}]
        set py [expr {$py / [llength $iterms]}]
        # The tree buffer that reaches the target best: its own arrival plus
        # about 0.15 ns for the new buffer and 0.1 ns per mm of wire, within
        # the distance and with room for one more sink under the fanout of 8
        set best ""
        foreach tap $taps {
            lassign $tap tap_name net arrival sinks x y
            set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
            if {$distance > $max_distance || $sinks >= 8} {
                continue
            }
            set estimate [expr {$arrival + 0.15 + 0.1e-3 * $distance}]
            set miss [expr {abs($estimate - $target)}]
            if {$best eq "" || $miss < [lindex $best 0]} {
                set best [list $miss $tap_name $net $estimate $distance]
            }
        }
        if {$best eq ""} {
            error "sram_clock: no clk tree buffer within $max_distance um of $name"
        }
        lassign $best miss tap_name net estimate distance
        if {![ungated_tap $block $tap_name]} {
            error "sram_clock: $tap_name, chosen for $name, is not on the ungated clk tree"
        }
        # The buffer stands just outside the macro, beside its clock pins
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set bx $px
        if {abs($py - [$box yMin]) < abs($py - [$box yMax])} {
            set by [expr {[$box yMin] - 8 * $dbu}]
        } else {
            set by [expr {[$box yMax] + 4 * $dbu}]
        }
        regsub -all {[^A-Za-z0-9_]} $name _ tag
        set buffer [odb::dbInst_create $block $master sram_clkbuf_$tag]
        $buffer setLocation $bx $by
        $buffer setPlacementStatus PLACED
        set out [odb::dbNet_create $block sram_clk_$tag]
        $out setSigType CLOCK
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $out
            }
        }
        foreach iterm $iterms {
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $out
        }
        lappend plan [list $name $tap_name $target $estimate $distance]
        # The tap now has one sink more
        set taps [lmap tap $taps {
            if {[lindex $tap 0] eq $tap_name} {
                lset tap 3 [expr {[lindex $tap 3] + 1}]
            }
            set tap
        }]
    }
    remove_idle_clock_buffers
    global_connect
    estimate_parasitics -placement
    foreach entry $plan {
        lassign $entry name tap_name target estimate distance
        set pins [get_pins $name/*CLK]
        puts [format "sram_clock: %-40s from %-24s %6.1f um  target %6.3f  estimate %6.3f  arrival %6.3f ns" \
            $name $tap_name $distance $target $estimate [mean_arrival $pins arrival_max_rise]]
    }
}

# Arrivals of each SRAM against its read and input registers: late at the
# slow corner, early at the fast one (the maximum and minimum over the
# corners that the session has loaded)
proc report_sram_clocks {file} {
    set out [open $file w]
    puts $out "# clock arrival of each SRAM and mean arrival of its read and input registers, ns"
    puts $out "# slow: latest arrival; fast: earliest arrival; lead = registers - SRAM (> 0: SRAM first)"
    puts $out [format "%-40s %-6s %8s %8s %8s %8s %8s" sram corner sram read input "read lead" "input lead"]
    dict for {name iterms} [sram_clock_pins] {
        set pins [get_pins $name/*CLK]
        set read [sram_register_clocks $name read]
        set input [sram_register_clocks $name input]
        foreach {corner which} {slow arrival_max_rise fast arrival_min_rise} {
            set sram [mean_arrival $pins $which]
            set r [mean_arrival $read $which]
            set i [mean_arrival $input $which]
            if {$sram eq "" || $r eq "" || $i eq ""} {
                error "sram_clock: $name has no clock arrival at its pins or registers"
            }
            puts $out [format "%-40s %-6s %8.3f %8.3f %8.3f %8.3f %8.3f" $name $corner $sram $r $i \
                [expr {$r - $sram}] [expr {$i - $sram}]]
        }
    }
    close $out
}
