# Pin shapes of the base's free spares with the layers and vias, for the
# search of spare pins that other nets' wiring covers (scripts/def_splice.py covered)

read_db $::env(BASE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set out [open $::env(SURVEY) w]

foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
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

# Signal pins of the spares, with the net each is on
foreach inst [$block getInsts] {
    if {![regexp {^spare_c\d+_} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            puts $out [join [list spare [$inst getName] [[$iterm getMTerm] getName] $net_name [$layer getName] \
                [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] \t]
        }
    }
}
close $out
