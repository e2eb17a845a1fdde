# Routing of the changed nets on Metal2 to Metal4, every other wire held

set results $::env(RESULTS)
source flow/common/libraries.tcl
read_lef $::env(BAND_LEF)
# The trimmed wiring exists only in the patched DEF
read_def $results/eco/patched.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]

# Nets to route whole or to join at a port on their held wiring, and kept
# pins that the trim cut off, which are joined again like new ones
set whole {}
set anchored {}
set ports {}
set rejoin {}
set channel [open $results/eco/routes.tsv]
foreach line [split [string trim [read $channel]] \n] {
    set fields [split $line \t]
    lassign $fields kind name
    if {[$block findNet $name] eq "NULL"} {
        error "route: no net $name"
    }
    switch $kind {
        whole { lappend whole $name }
        anchor {
            lappend anchored $name
            dict set ports $name [lrange $fields 2 6]
        }
        join { dict lappend rejoin $name [lindex $fields 2] }
        default { error "route: cannot read '$line'" }
    }
}
close $channel

# New pins of the nets that gain pins
set added_pins {}
set channel [open $results/eco/nets.tsv]
foreach line [split [read $channel] \n] {
    lassign [split $line \t] kind net state pin
    if {$kind eq "pin" && $state eq "added"} {
        dict lappend added_pins $net $pin
    }
}
close $channel

# Held nets
# Each signal net that is not routed becomes special, with its wire shapes as
# special wires, so that the router treats them as fixed metal and moves
# none. The router also moves the wiring of the nets that it routes, so a net
# that gains pins hands its wiring, with its old pins, to a special net of its
# own for this session. It keeps only its new pins and a port on the held
# shape that the trim chose, and the router runs the branch to that port,
# keeping its distance from the held wiring as from any other. Held shapes
# that reach into the port's window stay with the net itself, so that the
# branch can land on them and every other net still keeps clear of them. The
# splice puts the branch beside the held wiring.
set window [expr {round(0.5 * $units)}]
proc touches {box window} {
    if {$window eq ""} {
        return 0
    }
    lassign $box x1 y1 x2 y2
    lassign $window wx1 wy1 wx2 wy2
    return [expr {$x2 > $wx1 && $x1 < $wx2 && $y2 > $wy1 && $y1 < $wy2}]
}
proc hold_net {net holder {window {}}} {
    set wire [$net getWire]
    $holder setSpecial
    if {$wire eq "NULL"} {
        return 0
    }
    set special [odb::dbSWire_create $holder ROUTED]
    if {$window ne ""} {
        set landing [odb::dbSWire_create $net ROUTED]
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set count 0
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set owner [expr {[touches $box $window] ? $landing : $special}]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set via_box [$via getBBox]
            odb::dbSBox_create $owner $via [expr {[$shape xMin] - [$via_box xMin]}] \
                [expr {[$shape yMin] - [$via_box yMin]}] NONE
        } else {
            odb::dbSBox_create $owner [$shape getTechLayer] {*}$box NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

set held 0
set held_shapes 0
set holders {}
set windows {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || $name in $whole} {
        continue
    }
    if {$name ni $anchored} {
        incr held_shapes [hold_net $net $net]
        incr held
        continue
    }
    lassign [dict get $ports $name] layer_name x1 y1 x2 y2
    set point_window [list [expr {$x1 - $window}] [expr {$y1 - $window}] [expr {$x2 + $window}] [expr {$y2 + $window}]]
    dict set windows $name $point_window
    set holder [odb::dbNet_create $block "${name}_eco_held"]
    dict set holders $name [$holder getName]
    set pins {}
    foreach source [list $added_pins $rejoin] {
        if {[dict exists $source $name]} {
            lappend pins {*}[dict get $source $name]
        }
    }
    set new_terms {}
    foreach pin [lsort -unique $pins] {
        regexp {^(\S+) (\S+)$} $pin - owner term
        lappend new_terms [expr {$owner eq "PIN" ? [$block findBTerm $term] : [[$block findInst $owner] findITerm $term]}]
    }
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        if {$term ni $new_terms} {
            $term disconnect
            $term connect $holder
        }
    }
    hold_net $net $holder $point_window
    set port [odb::dbBTerm_create $net "${name}_eco_anchor"]
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
    $pin setPlacementStatus PLACED
    puts "route: $name joins its held wiring on $layer_name at\
        ([expr {($x1 + $x2) / 2.0 / $units}], [expr {($y1 + $y2) / 2.0 / $units}]) um"
}

# Held clock wires lose their non-default rule here. Its wider spacing is
# held instead as grown shapes of the same nets, on the routing layers and
# within 20 um of a routed net's pins. The grown shapes break the wide-metal
# spacing of their neighbours, which the router reports but cannot touch, so
# only markers that name a routed net count below.
proc outside {box window} {
    lassign $box x1 y1 x2 y2
    lassign $window wx1 wy1 wx2 wy2
    if {$x2 <= $wx1 || $x1 >= $wx2 || $y2 <= $wy1 || $y1 >= $wy2} {
        return [list $box]
    }
    set pieces {}
    if {$x1 < $wx1} { lappend pieces [list $x1 $y1 $wx1 $y2] }
    if {$x2 > $wx2} { lappend pieces [list $wx2 $y1 $x2 $y2] }
    set left [expr {max($x1, $wx1)}]
    set right [expr {min($x2, $wx2)}]
    if {$y1 < $wy1} { lappend pieces [list $left $y1 $right $wy1] }
    if {$y2 > $wy2} { lappend pieces [list $left $wy2 $right $y2] }
    return $pieces
}
set regions {}
set margin [expr {20 * $units}]
foreach name [concat $whole $anchored] {
    set net [$block findNet $name]
    set boxes {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    lappend regions [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}
set keepouts 0
set channel [open $results/eco/keepouts.tsv]
foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] name layer x1 y1 x2 y2
    set net [$block findNet $name]
    if {![$net isSpecial] || $layer ni {Metal2 Metal3 Metal4}} continue
    set near 0
    foreach region $regions {
        lassign $region rx1 ry1 rx2 ry2
        if {$x1 < $rx2 && $x2 > $rx1 && $y1 < $ry2 && $y2 > $ry1} {
            set near 1
            break
        }
    }
    if {!$near} continue
    set special [lindex [$net getSWires] 0]
    if {$special eq ""} {
        set special [odb::dbSWire_create $net ROUTED]
    }
    # Kept out of the ports' windows, where the branches land
    set pieces [list [list $x1 $y1 $x2 $y2]]
    dict for {- point_window} $windows {
        set pieces [concat {*}[lmap piece $pieces {outside $piece $point_window}]]
    }
    foreach piece $pieces {
        odb::dbSBox_create $special [$tech findLayer $layer] {*}$piece NONE
    }
    incr keepouts
}
close $channel
puts "route: $held nets held with $held_shapes shapes and $keepouts rule keep-outs,\
    [llength $whole] to route whole, [llength $anchored] to join at a port"

# Routing
# The held wires already take their tracks from the global router, so no
# layer is adjusted. Where the spares stand in full rows at the die's edge it
# counts a few edges over capacity, which detailed routing resolves, so the
# route goes on and the markers below decide.
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
global_route -allow_congestion -congestion_report_file $results/reports/eco_route_congestion.rpt -verbose
# No diode may be added, so the router's own words in ROUTE_ARGS have it cure
# antennas by metal alone, and a change of the cell count stops the stage
set cells [llength [$block getInsts]]
set route_args [expr {[info exists ::env(ROUTE_ARGS)] ? $::env(ROUTE_ARGS) : ""}]
detailed_route -output_drc $results/reports/eco_route_drc.rpt -bottom_routing_layer Metal2 \
    -top_routing_layer Metal4 -verbose 1 {*}$route_args
if {[llength [$block getInsts]] != $cells} {
    error "route: the router added [expr {[llength [$block getInsts]] - $cells}] cells"
}

# Routed nets alone
# Only the routed nets are taken from this DEF. The held wires go before it is
# written, because DEF cannot give a special wire that is odd in both
# directions, as some of the router's patches are.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]] > 0} {
        $net destroySWires
        $net clearSpecial
    }
}
write_def $results/eco/routed.def

# Markers that name a routed net fail the stage, after its DEF, except those
# of a net that gains pins with nothing but its own held wiring, which is the
# base's own metal split in two for this session
set routed [concat $whole $anchored]
set markers 0
set own 0
set channel [open $results/reports/eco_route_drc.rpt]
foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line - sources]} {
        continue
    }
    set names [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
    set mine [lmap name $names {expr {$name in $routed ? $name : [continue]}}]
    if {[llength $mine] == 0} {
        continue
    }
    set name [lindex $mine 0]
    set others [lmap other $names {expr {$other eq $name ? [continue] : $other}}]
    if {[llength $mine] == 1 && [dict exists $holders $name]
            && ([llength $others] == 0 || $others eq [list [dict get $holders $name]])} {
        incr own
    } else {
        incr markers
    }
}
close $channel
puts "route: $own markers of nets that gain pins with their own held wiring, set aside"

# Antennas of the nets routed whole, for the log. The read-back
# judges every net's antennas on the design itself, where the nets joined at
# a port have their drivers again.
set antennas 0
foreach name $whole {
    set count [check_antennas -net $name]
    if {$count > 0} {
        puts "route: antenna violation on $name"
        incr antennas $count
    }
}
puts "route: $markers markers on routed nets, $antennas antenna violations on nets routed whole"
if {$markers} {
    error "route: $markers markers on routed nets in eco_route_drc.rpt"
}
