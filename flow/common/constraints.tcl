# Constraints for the layout

# A warning while the constraints are read means that one of them matches
# nothing or does nothing, so the stage stops there.
tee -variable sdc_messages [list read_sdc $::env(SDC)]
if {[regexp -line {^\[WARNING STA-.*$} $sdc_messages warning]} {
    error "constraints: $warning"
}

# Views of the modes
# Where LAYOUT_MODES is set, setup is repaired in the functional view, with
# scan_en and test_mode low as in func and mbist, and hold with both left
# free, so that shift paths keep their hold repair. Shift's setup at 40 ns
# needs no repair. Without it every step times the one view above.
proc layout_view {kind} {
    if {![info exists ::env(LAYOUT_MODES)]} {
        return
    }
    set test_ports [get_ports {scan_en test_mode}]
    if {$kind eq "setup"} {
        set_case_analysis 0 $test_ports
    } else {
        unset_case_analysis $test_ports
    }
}
