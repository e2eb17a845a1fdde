# Port arcs of lucerne_ec at one corner, pin by pin, from its timing views or flat from the routed netlists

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

# Ports of the top
set stream [open [need $::env(TOP_NETLIST)]]
set header [read $stream 200000]
close $stream
set declarations {}
set connections {}
set ports {}
set buses {}
foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} $header] {
    lappend declarations "  $direction $range $name;"
    lappend connections ".$name\($name\)"
    lappend ports $name
    if {$range ne ""} {
        lappend buses $name
    }
}
if {[llength $connections] < 10} {
    fail "$::env(TOP_NETLIST) declares only [llength $connections] ports"
}

# Design
# The model is linked inside a wrapper with the top's own ports, so that both
# views are timed under the same constraints. The late view serves max timing
# and the early view min timing, as a chip reads them.
if {$view eq "model"} {
    foreach name {MODEL_MAX MODEL_MIN} {
        if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
            fail "$name is not set"
        }
    }
    if {[file normalize $::env(MODEL_MAX)] eq [file normalize $::env(MODEL_MIN)]} {
        read_liberty [need $::env(MODEL_MAX)]
    } else {
        read_liberty -max [need $::env(MODEL_MAX)]
        read_liberty -min [need $::env(MODEL_MIN)]
    }
    set wrapper [file rootname $::env(REPORT)].wrapper.v
    set stream [open $wrapper w]
    puts $stream "module lucerne_ec_model ([join $ports {, }]);"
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
    read_verilog $::env(TOP_NETLIST)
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
# Both views get the same clocks, drivers and loads, and a zero budget at
# every port, so that each slack gives the arc's own figure. The clocks are
# propagated in both, so that the model's insertion delay counts as the flat
# tree's does. No uncertainty is set, since a model carries none. Both views
# get sign-off's derates, so that the drivers at the ports count alike, and
# the model itself is taken off them, since it was written with derates.
set period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 7.142}]
create_clock -name clk -period $period [get_ports clk]
create_clock -name tck -period 50.0 [get_ports tck]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The model's error grows with the load and the weakness of the drivers
# (early clock to output at fast, 0.008 ns at the budgets' loads, 0.011 ns
# with the smallest buffer driving every input and 0.3 pF on every output),
# so each view is timed at both ends: the functional constraints' drivers and
# loads, and the weakest buffer with the views' largest output load.
set loads [expr {[info exists ::env(LOADS)] ? $::env(LOADS) : "budget"}]
if {$loads eq "budget"} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
    set_load 0.02 [all_outputs]
    set_load 0.01 [get_ports {rx*_tready tx*_tready out*_tdata[*] out*_tuser out*_tvalid}]
} elseif {$loads eq "limit"} {
    set_driving_cell -lib_cell sg13g2_buf_1 -pin X [all_inputs]
    set_load 0.3 [all_outputs]
} else {
    fail "LOADS is $loads, not budget or limit"
}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {$view eq "model"} {
    set_timing_derate -early 1.0 -cell_delay [get_cells u_model]
    set_timing_derate -late 1.0 -cell_delay [get_cells u_model]
}
set_propagated_clock [all_clocks]

# The TAP's ports run on tck, every other port on clk. The resets are not
# held after the edge, as in the functional constraints.
set tap_ports {tdi tms trst_n tdo tdo_oe}
set untimed {clk tck test_mode scan_en}
set no_hold {rst_n trst_n}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $untimed} {
        continue
    }
    set clock [expr {$name in $tap_ports ? "tck" : "clk"}]
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0.0 -clock $clock $port
    } else {
        set_output_delay 0.0 -clock $clock $port
    }
}
set_false_path -hold -from [get_ports $no_hold]

# Figures of one pin
# Setup is how long before the capturing edge at the clock pin the data must
# be at its pin, and hold how long after it the data must stay. Clock to
# output runs from the launching edge at the clock pin. Each comes from the
# path's own times, so that an edge other than the next rising one counts.
proc launch_edge {port delay} {
    with_output_to_variable text [list report_checks -to $port -path_delay $delay -format full]
    if {![regexp -line {^\s*[-\d.]+\s+([-\d.]+)\s+clock \S+ \((rise|fall) edge\)} $text - time]} {
        fail "no launching edge in the report of the $delay path to [get_full_name $port]"
    }
    return $time
}

proc arc_rows {port} {
    set name [get_full_name $port]
    set rows {}
    if {[get_property $port direction] eq "input"} {
        set kinds {setup max hold min}
    } else {
        set kinds {late max early min}
    }
    foreach {kind delay} $kinds {
        if {$kind eq "hold" && $name in $::no_hold} {
            continue
        }
        if {$kind in {setup hold}} {
            set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        } else {
            set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        }
        set worst ""
        foreach path_end $ends {
            if {$kind in {setup hold} && ![$path_end is_check]} {
                fail "$name reaches [get_full_name [$path_end pin]], an output, in the $delay paths"
            }
            if {$worst eq "" || [$path_end slack] < [$worst slack]} {
                set worst $path_end
            }
        }
        if {$worst eq ""} {
            lappend rows [list $name $kind - - - -]
            continue
        }
        set ns 1e9
        set slack [expr {[$worst slack] * $ns}]
        set arrival [expr {[$worst data_arrival_time] * $ns}]
        set clock_delay [expr {[$worst target_clk_delay] * $ns}]
        set margin [expr {[$worst margin] * $ns}]
        set side [expr {$kind in {setup hold} ? "endpoint" : "startpoint"}]
        set other [get_full_name [get_property $worst $side]]
        set clock [get_name [$worst target_clk]]
        # The report below searches again, which frees the path ends found above.
        switch $kind {
            setup {
                set figure [expr {$arrival - $clock_delay + $margin}]
            }
            hold {
                set figure [expr {$clock_delay + $margin - $arrival}]
            }
            default {
                set figure [expr {$arrival - [launch_edge $port $delay]}]
            }
        }
        lappend rows [list $name $kind $clock [format %.6f $slack] [format %.6f $figure] $other]
    }
    return $rows
}

# Every timed port, in the netlist's order
set report [open $::env(REPORT) w]
puts $report [join {pin kind clock slack figure path} \t]
set count 0
foreach base $ports {
    if {$base in $untimed} {
        continue
    }
    foreach port [get_ports [expr {$base in $buses ? "$base\[*\]" : $base}]] {
        foreach row [arc_rows $port] {
            puts $report [join $row \t]
            incr count
        }
    }
}
close $report
if {$count < 10} {
    fail "only $count arcs written"
}
puts "port_timing: $count arcs of the $view view at $corner with the $loads loads in $::env(REPORT)"
