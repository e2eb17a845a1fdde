# Metal-only edit of the base's routed top: spares taken, pins moved, nets added

set results $::env(RESULTS)
set_thread_count $::env(THREADS)
read_db $::env(BASE_DB)
set block [ord::get_db_block]
file mkdir $results/eco $results/reports

proc pin_name {term} {
    if {[string match *dbBTerm* $term]} {
        return "PIN [$term getName]"
    }
    return "[[$term getInst] getName] [[$term getMTerm] getName]"
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [pin_name $iterm]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [pin_name $bterm]
    }
    return [lsort $pins]
}

# Drivers and loads of a net, ports counted from inside the block
proc net_ends {net} {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        switch [$iterm getIoType] {
            OUTPUT { incr drivers }
            INPUT { incr loads }
            default { incr drivers; incr loads }
        }
    }
    foreach bterm [$net getBTerms] {
        switch [$bterm getIoType] {
            INPUT { incr drivers }
            OUTPUT { incr loads }
            default { incr drivers; incr loads }
        }
    }
    return [list $drivers $loads]
}

proc upper_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set count 0
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > 4} {
            incr count
        }
    }
    return $count
}

# Base state
set start {}
set open_inputs {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
            dict set open_inputs [pin_name $iterm] 1
        }
    }
}
set base_pins {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set base_pins [$net getName] [net_pins $net]
    }
}

# Edits
proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "edit: no instance $name"
    }
    return $inst
}

set channel [open $::env(EDITS)]
set edits {}
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} {
        continue
    }
    lappend edits [split $line \t]
}
close $channel

# Spares first, so that their pins can be moved
set taken {}
foreach fields $edits {
    if {[lindex $fields 0] ne "take"} continue
    if {[llength $fields] != 2} {
        error "edit: cannot read '[join $fields \t]'"
    }
    set name [lindex $fields 1]
    set inst [find_inst $block $name]
    if {![string match spare_c* $name]} {
        error "edit: $name is not a spare"
    }
    # Spare flops are left free of dont_touch for the tree builder
    $inst setDoNotTouch 0
    lappend taken $name
}

# A taken spare's pins may leave or join the dont_touch tie nets of the
# spares, which stay dont_touch around the move. Any other dont_touch net is
# refused.
proc open_net {net inst taken} {
    if {![$net isDoNotTouch]} {
        return 0
    }
    if {[$inst getName] ni $taken} {
        error "edit: [$net getName] is dont_touch and [$inst getName] is no taken spare"
    }
    $net setDoNotTouch 0
    return 1
}

set touched {}
set created {}
set moves 0
foreach fields $edits {
    switch [lindex $fields 0] {
        take {}
        connect {
            if {[llength $fields] != 4} {
                error "edit: cannot read '[join $fields \t]'"
            }
            lassign $fields - name pin net_name
            set inst [find_inst $block $name]
            if {[$inst isDoNotTouch] || ([string match spare_c* $name] && $name ni $taken)} {
                error "edit: $name is a spare or dont_touch and was not taken"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
                error "edit: no signal pin $name/$pin"
            }
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
                $net setSigType SIGNAL
                lappend created $net_name
            } elseif {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
                error "edit: $net_name is not a signal net"
            }
            set old [$iterm getNet]
            if {$old eq $net} {
                error "edit: $name/$pin is on $net_name already"
            }
            if {$old ne "NULL"} {
                set guarded [open_net $old $inst $taken]
                dict set touched [$old getName] 1
                $iterm disconnect
                if {$guarded} {
                    $old setDoNotTouch 1
                }
            }
            set guarded [open_net $net $inst $taken]
            $iterm connect $net
            if {$guarded} {
                $net setDoNotTouch 1
            }
            dict set touched $net_name 1
            incr moves
        }
        default {
            error "edit: cannot read '[join $fields \t]'"
        }
    }
}

# Nets left without a pin go, with all their wiring
set removed {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        if {[upper_shapes $net] > 0} {
            error "edit: $name loses every pin but has wiring above Metal4"
        }
        odb::dbNet_destroy $net
        lappend removed $name
        dict unset touched $name
    }
}

# Checks
# The cell list, masters and places must be the base's, no input that had a
# net may lose it, and every changed net with a load needs exactly one driver.
set faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        lappend faults "cell $name added"
        continue
    }
    lassign [dict get $start $name] master x y orient status
    if {[[$inst getMaster] getName] ne $master} {
        lappend faults "cell $name resized from $master to [[$inst getMaster] getName]"
    }
    if {[list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne [list $x $y $orient $status]} {
        lappend faults "cell $name moved"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"
                && (![dict exists $open_inputs [pin_name $iterm]] || $name in $taken)} {
            lappend faults "input [pin_name $iterm] left floating"
        }
    }
}
if {[llength [$block getInsts]] != [dict size $start]} {
    lappend faults "[expr {[dict size $start] - [llength [$block getInsts]]}] cells removed"
}
set open_outputs {}
dict for {name -} $touched {
    lassign [net_ends [$block findNet $name]] drivers loads
    if {$name in $created && $drivers != 1} {
        lappend faults "new net $name has $drivers drivers"
    } elseif {$loads > 0 && $drivers != 1} {
        lappend faults "net $name has $drivers drivers"
    } elseif {$loads == 0} {
        lappend open_outputs $name
    }
}
foreach fault $faults {
    puts "edit: $fault"
}
if {[llength $faults] > 0} {
    error "edit: [llength $faults] faults"
}

# Outputs
# The patched DEF keeps the base's wiring of every net. nets.tsv tells the
# trim and route steps what each changed net lost and gained, with the pin
# shapes, layer widths and via shapes that they need.
write_db $results/eco/edit.odb
write_def $results/eco/edit.def

set out [open $results/eco/nets.tsv w]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        # Minimum area in square database units, whichever unit the reader gives
        set area [$layer getArea]
        set area [expr {round($area < 1 ? $area * $units * $units : $area)}]
        puts $out [join [list layer [$layer getName] [$layer getRoutingLevel] [$layer getWidth] [$layer getSpacing] \
            $area] \t]
    }
}
foreach rule [$block getNonDefaultRules] {
    foreach layer_rule [$rule getLayerRules] {
        puts $out [join [list rule [$rule getName] [[$layer_rule getLayer] getName] [$layer_rule getWidth] \
            [$layer_rule getSpacing]] \t]
    }
}
foreach via [concat [$tech getVias] [$block getVias]] {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
            puts $out [join [list via [$via getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
        }
    }
}
# Pin shapes, with a 1 for a pin that drives the net
proc write_pin {out net state term} {
    set name [pin_name $term]
    if {[string match *dbBTerm* $term]} {
        set drives [expr {[$term getIoType] ne "OUTPUT"}]
        foreach bpin [$term getBPins] {
            foreach box [$bpin getBoxes] {
                puts $out [join [list pin $net $state $name [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] $drives] \t]
            }
        }
        return
    }
    set drives [expr {[$term getIoType] ne "INPUT"}]
    foreach shape [$term getGeometries] {
        lassign $shape layer rect
        puts $out [join [list pin $net $state $name [$layer getName] \
            [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $drives] \t]
    }
}
proc find_term {block name} {
    regexp {^(\S+) (\S+)$} $name - owner pin
    if {$owner eq "PIN"} {
        return [$block findBTerm $pin]
    }
    return [[$block findInst $owner] findITerm $pin]
}
set gains 0
set losses 0
dict for {name -} $touched {
    set net [$block findNet $name]
    set now [net_pins $net]
    set before [expr {[dict exists $base_pins $name] ? [dict get $base_pins $name] : {}}]
    puts $out [join [list net $name [expr {$name in $created ? "new" : "changed"}]] \t]
    foreach pin $now {
        set state [expr {$pin in $before ? "kept" : "added"}]
        if {$state eq "added"} {
            incr gains
        }
        write_pin $out $name $state [find_term $block $pin]
    }
    foreach pin $before {
        if {$pin ni $now} {
            write_pin $out $name removed [find_term $block $pin]
            incr losses
        }
    }
}
foreach name $removed {
    puts $out [join [list net $name removed] \t]
}
close $out

# DEF carries no dont_touch, so the read-back restores it from this list
set out [open $results/eco/dont_touch.txt w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $out "inst [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $out "net [$net getName]"
    }
}
close $out

set out [open $results/reports/eco_edit.txt w]
puts $out "spares taken: [llength $taken] [lsort $taken]"
puts $out "pins moved: $moves"
puts $out "nets changed: [dict size $touched]"
puts $out "nets created: [llength $created] [lsort $created]"
puts $out "nets removed: [llength $removed] [lsort $removed]"
puts $out "pins gained: $gains"
puts $out "pins lost: $losses"
puts $out "drivers left without a load: [llength $open_outputs] [lsort $open_outputs]"
puts $out "cells added, removed, moved or resized: 0"
close $out
set channel [open $results/reports/eco_edit.txt]
puts -nonewline [read $channel]
close $channel
