# Setup and hold of the patch's paths on the edited base, before routing
# Every net, routed or not, takes the placement estimate here, so the figures
# are estimates for judging a patch, not sign-off's.

set results $::env(RESULTS)
source flow/lucerne_ec/views.tcl
# ESTIMATE_DB gives another database, the base's for a reference
set database [expr {[info exists ::env(ESTIMATE_DB)] ? $::env(ESTIMATE_DB) : "$results/eco/edit.odb"}]
set report [expr {[info exists ::env(ESTIMATE_REPORT)] ? $::env(ESTIMATE_REPORT) : "$results/reports/estimate.txt"}]
read_db $database
source flow/common/constraints.tcl
source flow/common/rc.tcl
set_propagated_clock [all_clocks]
# ESTIMATE_SPEF gives a routed database's own extraction in place of the
# placement estimate, for a first look at a routed patch in a sign-off mode
if {[info exists ::env(ESTIMATE_SPEF)]} {
    read_spef $::env(ESTIMATE_SPEF)
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
# Each pattern is a glob for get_pins and a regular expression that the full
# name must match, since the names hold escaped brackets
proc pins_of {patterns} {
    set found {}
    foreach {glob pattern} $patterns {
        set pins {}
        foreach pin [get_pins -quiet $glob] {
            if {[regexp -- $pattern [get_full_name $pin]]} {
                lappend pins $pin
            }
        }
        if {![llength $pins]} {
            error "estimate: no pin matches $pattern"
        }
        lappend found {*}$pins
    }
    return $found
}

# Endpoints: the taken spare flops, output stage 0's bits 2:0, the reply
# register's bits 2:0 and the TAP's IDCODE bit
# The released change takes no flop, and its first group is left out
set flops {}
if {[file exists $results/reports/registers.tsv]} {
    set channel [open $results/reports/registers.tsv]
    foreach line [split [string trim [read $channel]] \n] {
        set name [lindex [split $line \t] 0]
        lappend flops $name/D "^$name/D\$"
    }
    close $channel
}
set bits {\\?\[[012]\\?\]}
set groups [list \
    "first cycle, the cause register's D" $flops \
    "second cycle, output stage 0's bits 2:0" [list u_out0.*/D "^u_out0\\.(out_data|skid_beat)$bits"] \
    "the base's decode, reply_fields\[2:0\] D" [list u_decoder.reply_fields*/D "^u_decoder\\.reply_fields$bits"] \
    "the TAP's IDCODE bit" [list u_tap.dr*/D {^u_tap\.dr\\?\[28\\?\]}]]

set out [open $report w]
puts $out "[expr {[info exists ::env(ESTIMATE_SPEF)] ? "extraction $::env(ESTIMATE_SPEF)" : "placement estimates"}] on $database, constraints $::env(SDC), setup at slow, hold at fast"
foreach {label patterns} $groups {
    if {![llength $patterns]} {
        continue
    }
    set pins [pins_of $patterns]
    foreach {corner delay} {slow max fast min} {
        set worst ""
        foreach pin $pins {
            set slack [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name $pin]]
            }
        }
        puts $out [format "%-45s %-5s %8.3f ns  %s" $label [expr {$delay eq "max" ? "setup" : "hold"}] {*}$worst]
    }
    tee -variable text "report_checks -corner slow -path_delay max -to {$pins} -fields {slew cap fanout} -digits 3"
    puts $out $text
}
tee -variable text "report_worst_slack -max -digits 3"
puts $out "whole top, setup: [string trim $text]"
tee -variable text "report_worst_slack -min -digits 3"
puts $out "whole top, hold: [string trim $text]"
close $out
