# Timing view of the top at one corner, in a session of its own

# With several corners loaded, the fast view takes the slow corner's
# clock-to-output and hides hold misses at the chip, so each corner is written
# alone.
set corner $::env(CORNER)
set results $::env(RESULTS)
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $corner] cells srams

# Derated copies of the views
# write_timing_model leaves every set_timing_derate out of the arcs it
# writes, so a model built under the mode's 5% derates came out as if there
# were none, and its clock-to-output at slow was 0.17 ns short of flat timing.
# The session reads copies of the views instead, whose cell delays carry the
# late derate for max timing and the early one for min timing. Slews and
# check tables are left as set_timing_derate leaves them.
set derates {max 1.05 min 0.95}
set scratch $results/model/$corner
file mkdir $scratch

proc write_derated_liberty {source side factor target} {
    set stream [open $source]
    set text [read $stream]
    close $stream
    regsub {library\s*\(\s*"?(\w+)"?\s*\)} $text "library (\\1_$side)" text
    set pattern {cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^\}]*?values\s*\(([^;]*)\);}
    set copy ""
    set start 0
    while {[regexp -indices -start $start $pattern $text - values]} {
        lassign $values first last
        set rows {}
        foreach row [regexp -all -inline {"[^"]*"} [string range $text $first $last]] {
            set numbers [lmap number [split [string trim $row {"}] ,] {format %.6g [expr {$factor * $number}]}]
            lappend rows "\"[join $numbers ,]\""
        }
        append copy [string range $text $start [expr {$first - 1}]] [join $rows ",\\\n"]
        set start [expr {$last + 1}]
    }
    append copy [string range $text $start end]
    set stream [open $target w]
    puts -nonewline $stream $copy
    close $stream
    return $target
}

# The standard cells' Liberty is the one that sign-off and flat timing read,
# the flow platform's copy of the kit's, as for the partition's views.
set views [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$srams.lib \
    $::env(BAND_VIEWS)/ec_band_$corner.lib]
foreach {side factor} $derates {
    foreach view $views {
        read_liberty -$side [write_derated_liberty $view $side $factor $scratch/${side}_[file tail $view]]
    }
}
read_db $results/final.odb

# Functional constraints without the port drivers
# The view must not count a driver into every input arc, because the chip's
# own cells drive the pins. The mode's constraints name drivers for sign-off,
# so set_driving_cell is set aside while they are read. Their derates are
# taken off again, since the views already carry them.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_for_signoff
proc set_driving_cell {args} {}
read_sdc constraints/lucerne_ec_func.sdc
rename set_driving_cell {}
rename set_driving_cell_for_signoff set_driving_cell
unset_timing_derate
set_propagated_clock [all_clocks]

# Parasitics of the corner (flow/common/corner_spef.tcl)
# The nominal extraction is sign-off's own, as for the partition's views,
# scaled to the corner. The wire derates scale each side's resistance, which
# leaves the load on the drivers as it is.
source flow/common/corner_spef.tcl
set spef [open [write_corner_spef $results/views_nominal.spef $corner $scratch]]
set text [read $spef]
close $spef
foreach {side factor} $derates {
    if {![regsub -line {^\*R_UNIT 1 OHM$} $text "*R_UNIT $factor OHM" derated]} {
        error "$results/views_nominal.spef has no *R_UNIT 1 OHM line"
    }
    set spef [open $scratch/$side.spef w]
    puts -nonewline $spef $derated
    close $spef
    read_spef -$side $scratch/$side.spef
}

write_timing_model -library_name lucerne_ec_$cells -cell_name lucerne_ec $scratch/lucerne_ec_$corner.lib

# Max and min views
# The model writer gives each clock-to-output arc twice, the late arrival and,
# in a group marked only by an sdf_cond, the early one. Liberty does not say
# how a tool must read such a pair, and one that keeps the unmarked group
# alone times hold on the late arrival, up to 0.29 ns after flat timing's
# early one at fast. The max view keeps the late groups and the min view the
# early ones.
exec python3 flow/lucerne_ec/model_views.py split --model $scratch/lucerne_ec_$corner.lib \
    --max $results/views/lucerne_ec_$corner.lib --min $results/views/min/lucerne_ec_$corner.lib
