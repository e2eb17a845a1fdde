# Partition clock tree, then timing repair against the built tree

source flow/common/libraries.tcl
source flow/ec_band/settings.tcl
set results $::env(RESULTS)
read_db $results/place.odb
source flow/common/constraints.tcl
source flow/common/rc.tcl
source flow/common/layers.tcl
source flow/common/hooks.tcl
source flow/common/sram_clock.tcl

# SRAM clocks
# A grade that sets SRAM_CLOCK_LEAD clocks each SRAM that far ahead of its
# read registers (flow/common/sram_clock.tcl), once the tree is built;
# release 1.0 leaves the SRAMs where the tree builder puts them.
set sram_clock_lead [expr {[info exists ::env(SRAM_CLOCK_LEAD)] ? $::env(SRAM_CLOCK_LEAD) : ""}]

# Clock tree
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
report_clock_skew -digits 3 > $results/reports/cts.skew.rpt

# Constraints again
# The port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read once more with the tree.
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
if {$sram_clock_lead ne ""} {
    attach_sram_clocks $sram_clock_lead $sram_clock_distance $sram_clock_buffer
}
report_sram_clocks $results/reports/cts.sram_clock.rpt

# Repair
estimate_parasitics -placement
repair_design
layout_view setup
repair_timing -setup -setup_margin $setup_margin
layout_view hold
repair_timing -hold -hold_margin $hold_margin

# Chains of rebuffers
# Setup repair can string long chains of rebuffer cells along a side path and
# then fail on it. Chains of six or more are taken out and the paths repaired
# again without new buffers. remove_buffers with no names would strip every
# buffer, the clock tree too, so it only runs on a list that is not empty.
proc next_rebuffer {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads [$load getInst]
            }
        }
        if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
            return [lindex $loads 0]
        }
    }
    return ""
}

set chained {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
        continue
    }
    set chain [list [$inst getName]]
    set next [next_rebuffer $inst]
    while {$next ne ""} {
        lappend chain [$next getName]
        set next [next_rebuffer $next]
    }
    if {[llength $chain] >= 6} {
        lappend chained {*}$chain
    }
}
set chained [lsort -unique $chained]
puts "rebuffer chains: [llength $chained] cells in chains of six or more"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    layout_view setup
    repair_timing -setup -setup_margin $setup_margin -skip_buffering
    layout_view hold
    repair_timing -hold -hold_margin $hold_margin
}

# Legalize
detailed_placement
improve_placement
global_connect
check_placement -verbose -report_file_name $results/reports/cts_legality.rpt

# Reports
source flow/common/reports.tcl
report_stage cts

write_db $results/cts.odb
write_def $results/cts.def
write_sdc $results/cts.sdc
