# Parasitics of a corner for a timing view or an ECO
# Sign-off extracts once at nominal and takes the slow and fast corners' wires
# as that capacitance times 1.12 and 0.88, so a corner reads a copy of the
# nominal SPEF with its capacitance unit scaled the same way. Read at nominal,
# the top's slow view was up to 0.32 ns optimistic on clock to output against
# flat timing.
proc write_corner_spef {nominal corner folder} {
    set capacitance_scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
    set spef [open $nominal]
    set text [read $spef]
    close $spef
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $capacitance_scale PF" text]} {
        error "$nominal has no *C_UNIT 1 PF line"
    }
    file mkdir $folder
    set spef [open $folder/$corner.spef w]
    puts -nonewline $spef $text
    close $spef
    return $folder/$corner.spef
}

proc read_corner_spef {nominal corner folder} {
    read_spef [write_corner_spef $nominal $corner $folder]
}
