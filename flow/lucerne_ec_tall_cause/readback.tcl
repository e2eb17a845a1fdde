# The spliced DEF read back as the ECO's database, and its checks

set results $::env(RESULTS)
source flow/common/libraries.tcl
read_lef $::env(BAND_LEF)
read_def $results/eco/spliced.def
set block [ord::get_db_block]

# Spares left untaken stay dont_touch
set channel [open $results/eco/dont_touch.txt]
foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} continue
    regexp {^(\S+) (.*)$} $line - kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
        error "readback: no $kind $name"
    }
    $object setDoNotTouch 1
}
close $channel

write_db $results/eco.odb
write_def $results/eco/eco.def

# Checks
drt::check_drc -output_file $results/reports/eco_drc.rpt
set channel [open $results/reports/eco_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $results/reports/eco_antenna.rpt]
# The open check is the router's own command, given by the make include
if {![info exists ::env(OPEN_CHECK)] || $::env(OPEN_CHECK) eq ""} {
    error "readback: no open check given (OPEN_CHECK)"
}
# A net that lost its only load keeps its wire above Metal4, which the
# change may not touch, as an open stub on its driver; its dead ends are
# counted apart
set channel [open $results/eco/stubs.txt]
set stub_nets [split [string trim [read $channel]] \n]
close $channel
# A base that an earlier change left with stubs keeps them
if {[info exists ::env(BASE_STUBS)] && $::env(BASE_STUBS) ne ""} {
    set channel [open $::env(BASE_STUBS)]
    lappend stub_nets {*}[split [string trim [read $channel]] \n]
    close $channel
}
set faults [tee -variable wiring $::env(OPEN_CHECK)]
set opens 0
set stub_ends 0
foreach line [split $wiring \n] {
    if {[regexp {^(DeadEnd|Open|Ring|Loop)\S*\s+(\S+)} $line - kind net]} {
        if {$kind eq "DeadEnd" && $net in $stub_nets} {
            incr stub_ends
        } else {
            incr opens
        }
    }
}
if {$opens + $stub_ends != $faults} {
    error "readback: the wiring check gave $faults faults but [expr {$opens + $stub_ends}] were read"
}
report_floating_nets -verbose
puts "readback: $markers DRC markers, $antennas antenna violations, $opens wiring faults,\
      $stub_ends dead ends of [llength $stub_nets] stubs ([join $stub_nets { }])"
if {$markers || $antennas || $opens} {
    error "readback: $markers DRC markers in eco_drc.rpt, $antennas antenna violations in eco_antenna.rpt, $opens wiring faults"
}
