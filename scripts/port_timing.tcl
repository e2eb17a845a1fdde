# Stream port figures of lucerne_ec at one corner, from its timing model or flat from the routed netlists

proc fail {text} {
    puts stderr "port_timing: $text"
    exit 1
}

proc need {path} {
    if {![file isfile $path]} {
        fail "$path is missing"
    }
    return $path
}

foreach name {VIEW CORNER LIBS TOP_NETLIST REPORT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
set view $::env(VIEW)
set corner $::env(CORNER)
if {$view ni {model flat}} {
    fail "VIEW is $view, not model or flat"
}

foreach lib $::env(LIBS) {
    read_liberty [need $lib]
}

# Design
# The model is linked inside a wrapper with the top's own ports, so that both
# views are timed under the same constraints.
if {$view eq "model"} {
    if {![info exists ::env(MODEL)]} {
        fail "MODEL is not set"
    }
    read_liberty [need $::env(MODEL)]
    set stream [open [need $::env(TOP_NETLIST)]]
    set header [read $stream 200000]
    close $stream
    set declarations {}
    set connections {}
    foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} $header] {
        lappend declarations "  $direction $range $name;"
        lappend connections ".$name\($name\)"
    }
    if {[llength $connections] < 10} {
        fail "$::env(TOP_NETLIST) declares only [llength $connections] ports"
    }
    set wrapper [file rootname $::env(REPORT)].wrapper.v
    set stream [open $wrapper w]
    puts $stream "module lucerne_ec_model ([join [lmap c $connections {string range [lindex [split $c (] 0] 1 end}] {, }]);"
    puts $stream [join $declarations \n]
    puts $stream "  lucerne_ec u_model ([join $connections {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design lucerne_ec_model
    if {[get_property [get_cells u_model] is_hierarchical]} {
        fail "u_model is linked to a netlist, not to the timing model"
    }
} else {
    foreach name {BAND_NETLIST TOP_SPEF BAND_SPEF} {
        if {![info exists ::env($name)]} {
            fail "$name is not set"
        }
    }
    read_verilog [need $::env(TOP_NETLIST)]
    read_verilog [need $::env(BAND_NETLIST)]
    link_design lucerne_ec
    set copies [get_cells -filter "ref_name == ec_band" *]
    if {![llength $copies]} {
        fail "the top netlist holds no ec_band"
    }
    read_spef [need $::env(TOP_SPEF)]
    foreach copy $copies {
        if {![get_property $copy is_hierarchical]} {
            fail "[get_full_name $copy] is linked to a timing view, not to the partition's netlist"
        }
        read_spef -path [get_full_name $copy] [need $::env(BAND_SPEF)]
    }

    # Every driver with a load must carry parasitics, or the flat figures are too kind.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set bare 0
    foreach {- name} [regexp -all -inline -line {^\s+(\S+)$} $annotation] {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr bare
        }
    }
    if {$bare} {
        fail "$bare loaded drivers have no parasitics"
    }
}

# Constraints
# Both views get the same clock, drivers and loads, and a zero budget at
# every stream port, so each slack gives the port's own figure. The clock is
# propagated in both, so that the model's insertion delay counts as the flat
# tree's does. No uncertainty is set, since a model carries none. Both views
# get sign-off's derates, so that the drivers at the ports count alike, and
# the model itself is taken off them, since it was written with derates.
set period 7.142
create_clock -name clk -period $period [get_ports clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [get_ports {rx*_tready tx*_tready out*_tdata[*] out*_tuser out*_tvalid}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {$view eq "model"} {
    set_timing_derate -early 1.0 -cell_delay [get_cells u_model]
    set_timing_derate -late 1.0 -cell_delay [get_cells u_model]
}
set_propagated_clock [all_clocks]

set groups {
    "rx inputs"      setup   {rx*_tdata[*] rx*_tuser rx*_tvalid}
    "tx inputs"      setup   {tx*_tdata[*] tx*_tvalid}
    "out tready"     setup   {out*_tready}
    "out outputs"    output  {out*_tdata[*] out*_tuser out*_tvalid}
    "rx/tx tready"   output  {rx*_tready tx*_tready}
}
foreach {group kind patterns} $groups {
    if {$kind eq "setup"} {
        set_input_delay 0.0 -clock clk [get_ports $patterns]
    } else {
        set_output_delay 0.0 -clock clk [get_ports $patterns]
    }
}

# Figures
# With a zero budget, setup at an input is the period less the worst slack of
# the paths from it, and clock to output is the period less the worst slack
# at the output.
set report [open $::env(REPORT) w]
foreach {group kind patterns} $groups {
    set ports [get_ports $patterns]
    if {$kind eq "setup"} {
        set paths [find_timing_paths -from $ports -path_delay max]
    } else {
        set paths [find_timing_paths -to $ports -path_delay max]
    }
    if {![llength $paths]} {
        fail "no timed path at the $group"
    }
    set path [lindex $paths 0]
    set side [expr {$kind eq "setup" ? "startpoint" : "endpoint"}]
    puts $report [format "%s\t%s\t%s\t%.3f\t%s" $group $corner $kind \
        [expr {$period - [get_property $path slack]}] [get_full_name [get_property $path $side]]]
}
close $report
