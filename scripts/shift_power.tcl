# Scan shift power of lucerne_ec with every partition copy in place, an estimate

proc fail {text} {
    puts stderr "shift_power: $text"
    exit 1
}

proc need {path} {
    if {![file isfile $path]} {
        fail "$path is missing"
    }
    return $path
}

foreach name {SDC LIBS TOP_NETLIST BAND_NETLIST TOP_SPEF BAND_SPEF REPORT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
set ::env(SIGNOFF_MODE) shift
set ::env(SIGNOFF_CORNER) typ_1p20V_25C

# Netlists and parasitics, as for flat timing
foreach spef [list $::env(TOP_SPEF) $::env(BAND_SPEF)] {
    set stream [open [need $spef]]
    set head [read $stream 4096]
    close $stream
    if {![regexp -line {^\*DIVIDER /$} $head]} {
        fail "$spef does not divide names with /"
    }
}
if {[catch {
    foreach lib $::env(LIBS) {
        read_liberty [need $lib]
    }
    read_verilog [need $::env(TOP_NETLIST)]
    read_verilog [need $::env(BAND_NETLIST)]
    link_design lucerne_ec
    read_spef [need $::env(TOP_SPEF)]
    set copies [lmap cell [get_cells u_band*] {get_full_name $cell}]
    if {[llength $copies] != 4} {
        error "[llength $copies] partition copies, not 4"
    }
    foreach copy $copies {
        read_spef -path $copy [need $::env(BAND_SPEF)]
    }
    set ::clock_tree_built 1
    foreach file $::env(SDC) {
        read_sdc [need $file]
    }
    set_propagated_clock [all_clocks]
} message]} {
    fail $message
}

# Activity of a shift
# Every chain shifts random data, so each scan flop's output changes in half
# the cycles, and so does each chain input. scan_en and test_mode stand still,
# as do tck and the TAP, which the chains leave out.
set period [get_property [get_clocks clk] period]
if {abs($period - 40.0) > 0.01} {
    fail "clk has a period of $period ns in the shift constraints, not 40 ns"
}
set outputs {}
foreach cell [get_cells -hierarchical *] {
    if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
        lappend outputs {*}[get_pins -quiet [get_full_name $cell]/Q*]
    }
}
if {[llength $outputs] < 5000} {
    fail "only [llength $outputs] scan flop outputs found, where the eight chains hold about 5,440"
}
set still [lsearch -all -inline -not -glob [lmap port [all_inputs] {get_name $port}] scan_in*]
set_power_activity -input_ports [get_ports [lsearch -all -inline -not -exact $still clk]] -activity 0.0
set_power_activity -input_ports [get_ports scan_in*] -activity 0.5 -clock clk
set_power_activity -pins $outputs -activity 0.5 -clock clk

with_output_to_variable power { report_power -digits 3 }
set out [open $::env(REPORT) w]
puts $out "Scan shift at 25 MHz, typical corner: every scan flop output and chain input toggles in half"
puts $out "the cycles, propagated through the logic; an estimate, not a simulated activity."
puts $out "[llength $outputs] scan flop outputs"
puts $out $power
close $out
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage total]} {
    fail "report_power gave no Total line"
}
puts [format "shift power: %.2f mW" [expr {$total * 1000.0}]]
