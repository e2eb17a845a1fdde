# Pins placed as another layout of the same level placed them
# Reads the PINS section of a DEF (one layer rectangle and one PLACED point a
# pin, as place_pins writes them) and gives every port of the design the same
# layer, rectangle and location. A port that the DEF lacks, or a pin that
# cannot be read, stops the stage.
proc place_pins_from_def {def} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set file [open $def]
    set text [read $file]
    close $file
    if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units]} {
        error "pins_from_def: no UNITS line in $def"
    }
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} {
        error "pins_from_def: no PINS section in $def"
    }
    set ratio [expr {$scale / $def_units}]
    set placed 0
    foreach entry [lrange [split $pins ";"] 0 end-1] {
        set entry [string trim $entry]
        if {$entry eq ""} {
            continue
        }
        if {![regexp {^- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N$} \
                $entry -> name layer_name x1 y1 x2 y2 x y]} {
            error "pins_from_def: unparsed pin in $def: $entry"
        }
        set name [string map {\\ {}} $name]
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pins_from_def: $name of $def is no port of the design"
        }
        set layer [$tech findLayer $layer_name]
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {round(($x + $x1) * $ratio)}] [expr {round(($y + $y1) * $ratio)}] \
            [expr {round(($x + $x2) * $ratio)}] [expr {round(($y + $y2) * $ratio)}]
        $bpin setPlacementStatus PLACED
        incr placed
    }
    if {$placed != [llength [$block getBTerms]]} {
        error "pins_from_def: $placed pins in $def for [llength [$block getBTerms]] ports"
    }
    puts "pins from $def: $placed"
}
