# Spare clusters, placed after the first global placement (reads ::spare_reach, ::spare_margin,
# ::spare_cover, ::spare_density_limit, ::spare_hot, ::spare_no_flop, ::spare_no_flop_reach and $results)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $results/reports

# Rows, obstacles and cells for the plan
set dump $results/reports/spare_sites.tsv
set channel [open $dump w]
puts $channel "dbu $dbu"
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    puts $channel [join [list row $x $y [$row getSpacing] [$row getSiteCount] [[$row getSite] getHeight] [$row getOrient]]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        set halo [$inst getHalo]
        set grow {0 0 0 0}
        if {$halo ne "NULL"} {
            set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
        }
        puts $channel [join [list obstacle [expr {[$box xMin] - [lindex $grow 0]}] [expr {[$box yMin] - [lindex $grow 1]}] \
            [expr {[$box xMax] + [lindex $grow 2]}] [expr {[$box yMax] + [lindex $grow 3]}]]]
    } elseif {[$master getType] eq "CORE"} {
        puts $channel [join [list cell [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [string map {" " _} [$inst getName]] [expr {[$box dx] * [$box dy]}]]]
    }
}
# Port buffers come later and stand by their pins, so the pins count as cells
foreach bterm [$block getBTerms] {
    lassign [$bterm getFirstPinLocation] placed x y
    if {$placed && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        puts $channel [join [list cell $x $y port_[string map {" " _} [$bterm getName]] 0]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        puts $channel [join [list obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
}
foreach name {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1
              sg13g2_mux2_1 sg13g2_buf_4 sg13g2_tiehi sg13g2_tielo sg13g2_sdfrbp_1} {
    puts $channel "master $name [[$db findMaster $name] getWidth]"
}
close $channel

set plan $results/reports/spares.tsv
set hot {}
foreach entry $::spare_hot {
    lappend hot --hot $entry
}
exec python3 scripts/spare_plan.py --dump $dump --output $plan --reach $::spare_reach --margin $::spare_margin \
    --cover $::spare_cover --density-limit $::spare_density_limit     {*}$hot --no-flop $::spare_no_flop --no-flop-reach $::spare_no_flop_reach >@ stdout 2>@ stderr

# Nets the spares join
# Spare flops take the ungated clock and the synchronized reset, whatever
# their neighbours use, so a flop taken into use later needs no new clock or
# reset wiring.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set reset_sync [$block findInst u_reset_sync.u_bypass]
if {$clock_net eq "NULL" || $scan_enable_net eq "NULL" || $reset_sync eq "NULL"} {
    error "spares: clk, scan_en or the reset synchronizer is missing"
}
set reset_net [[$reset_sync findITerm X] getNet]

# Clusters
set channel [open $plan]
set lines [split [string trim [read $channel]] \n]
close $channel
set members {}
foreach line $lines {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "place"} {
        lassign $fields - cluster name master_name x y orient
        set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
        if {$inst eq "NULL"} {
            error "spares: cannot create $name"
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend members $cluster $inst
    }
}

# Ties and connections
# Every input of a cluster sits on one of its tie cells, eight loads a cell at
# most. Combinational spares and ties are dont_touch, so repair leaves them;
# the flops stay free because the tree builder stops on a dont_touch flop.
set spare_count 0
set untouched {}
set tie_nets_all {}
dict for {cluster insts} $members {
    set ties {}
    foreach inst $insts {
        if {[string match *_tie_* [$inst getName]]} {
            lappend ties $inst
        }
    }
    set tie_nets {}
    foreach tie $ties {
        set net [odb::dbNet_create $block [string map {_tie_ _low_} [$tie getName]]]
        [$tie findITerm L_LO] connect $net
        lappend tie_nets $net
        lappend untouched $tie
    }
    set used 0
    foreach inst $insts {
        if {$inst in $ties} continue
        incr spare_count
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_sdfrbp_1"} {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm RESET_B] connect $reset_net
            [$inst findITerm SCE] connect $scan_enable_net
            set inputs [list [$inst findITerm D]]
        } else {
            lappend untouched $inst
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                    lappend inputs $iterm
                }
            }
        }
        foreach iterm $inputs {
            if {$used >= 8 * [llength $tie_nets]} {
                error "spares: cluster $cluster has more inputs than its [llength $tie_nets] tie cells take"
            }
            $iterm connect [lindex $tie_nets [expr {$used / 8}]]
            incr used
        }
    }
    lappend tie_nets_all {*}$tie_nets
}
foreach inst $untouched {
    $inst setDoNotTouch 1
}
foreach net $tie_nets_all {
    $net setDoNotTouch 1
}
global_connect
puts "spares: $spare_count spares in [dict size $members] clusters"
