# Top-level placement: global placement, scan stitch, legal placement and repair

source flow/lucerne_ec/views.tcl
set results $::env(RESULTS)
read_db $results/pdn.odb
source flow/common/constraints.tcl
source flow/common/rc.tcl
source flow/common/layers.tcl
source flow/common/hooks.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Cells that repair may add
# Scan-less flops, clock gates and delay cells come only from the netlist.
set_dont_use {
    sg13g2_sdfbbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn_* sg13g2_einvn_*
}

# First global placement
# The strips are sparse by design (the partitions hold most of the logic), so
# the target density only keeps the placer from clumping inside its fences.
# Placement is not timing-driven here: that mode adds buffers, which belong
# to no fence and would be pushed into the free strips over the channels.
set density 0.55
global_placement -density $density

# Spare cells, where the outline's flow names them
# They are placed and fixed ahead of the scan stitch, so the spare flops join
# the chains and the second placement works round the clusters.
if {[info exists ::env(SPARES)]} {
    source $::env(SPARES)
}

# Scan chains, stitched by location
set ::scan_level lucerne_ec
set ::scan_chains 8
set ::scan_report_dir $results/reports
set ::scan_partition_file $::env(SCAN_PARTITION_FILE)
source $::env(SCAN_STITCH_TCL)

# Cells that the stitch added
# Lockup latches and scan_en buffers join the fence that most of the cells on
# their nets are in, so the second placement keeps each band's logic in its
# strips. A partition pin counts twice for the strip on its side, so that a
# lockup latch stands next to the chain's entry into the partition, where its
# half-cycle path ends. The clock net, which reaches every fence, does not
# count.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 32} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            set group [$cell getGroup]
            if {$group ne "NULL"} {
                dict incr found [$group getName]
            } elseif {[[$cell getMaster] getName] eq "ec_band"} {
                regexp {(\d+)} [$cell getName] -> b
                lassign [$other getAvgXY] valid x y
                set box [$cell getBBox]
                set side [expr {2 * $y > [$box yMin] + [$box yMax] ? "north" : "south"}]
                dict incr found $side$b 2
            }
        }
    }
    if {[dict size $found]} {
        set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $found] 0]
        foreach group [$block getGroups] {
            if {[$group getName] eq $name} {
                $group addInst $inst
            }
        }
    }
}

# Placement again with the chains
global_placement -incremental -density $density

# Fences
# Buffers that repair adds join no fence and could only go to the free strips
# over the channels, so the fences go before repair and legalization.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# Port buffers, electrical and timing repair
# Setup is repaired here already, because the synchronized reset and the
# scan enable each reach registers along the whole strip, and only a tree
# built for timing carries them there in time. What fails after this is what
# the RTL has to pipeline.
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
repair_timing -setup
detailed_placement
improve_placement
global_connect
check_placement -verbose -report_file_name $results/reports/place_legality.rpt

# Reports
source flow/common/reports.tcl
report_stage place

# Failing paths by cause
source flow/lucerne_ec/paths.tcl
report_failing_paths $results/reports/place_paths.rpt $results/reports/place.rpt \
    "Failing setup endpoints at the slow corner under [file tail $::env(SDC)], by cause ($band_timing)"

# Whole-block utilization
# Counted flat: the standard cells of the top and of the four partitions and
# all 16 SRAMs, over the block's core, without fill or decap cells. The
# partition's cells come from its placed DEF, or from the plan's estimate
# (19,000 cells of 25 um2 and 250,000 um2 of SRAMs) while that is missing.
proc cell_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

set top_cells 0.0
set top_srams 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "ec_band" || [string match sg13g2_fill* [$master getName]]} continue
    if {[$master isBlock]} {
        set top_srams [expr {$top_srams + [cell_area $master]}]
    } else {
        set top_cells [expr {$top_cells + [cell_area $master]}]
    }
}

set band_cells 475000.0
set band_srams 250000.0
set band_source "plan estimate"
if {[file exists $::env(BAND_DEF)]} {
    set band_cells 0.0
    set band_srams 0.0
    set band_source $::env(BAND_DEF)
    set def [open $::env(BAND_DEF)]
    set inside 0
    while {[gets $def line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set inside 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
            set master [[ord::get_db] findMaster $name]
            if {$master eq "NULL" || [regexp {^sg13g2_(fill|decap)} $name]} continue
            if {[$master isBlock]} {
                set band_srams [expr {$band_srams + [cell_area $master]}]
            } else {
                set band_cells [expr {$band_cells + [cell_area $master]}]
            }
        }
    }
    close $def
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set content [expr {$top_cells + $top_srams + 4 * ($band_cells + $band_srams)}]
set summary [open $results/reports/place.rpt a]
puts $summary "\nWhole-block utilization, flat"
puts $summary [format "top cells        %10.0f um2" $top_cells]
puts $summary [format "top SRAMs        %10.0f um2" $top_srams]
puts $summary [format "partition cells  %10.0f um2 x 4 (%s)" $band_cells $band_source]
puts $summary [format "partition SRAMs  %10.0f um2 x 4" $band_srams]
puts $summary [format "core             %10.0f um2" $core_area]
puts $summary [format "utilization      %10.1f %%, core for 52%%: %.3f mm2" \
    [expr {100 * $content / $core_area}] [expr {$content / 0.52 / 1e6}]]
close $summary

write_db $results/place.odb
write_def $results/place.def

# Congestion
# A trial global route after the database is written, so that the next stage
# starts from the placement alone.
tee -file $results/reports/place_congestion.rpt {global_route -allow_congestion -verbose}

# Checks that stop the flow
# They come after the outputs are written, so that a failed stage can still
# be looked at.
tee -variable gaps {check_setup -unconstrained_endpoints -no_clock}
if {[string trim $gaps] ne ""} {
    error "timing: [string trim $gaps]"
}
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $floating]} {
    error "[llength $floating] supply pins on no net, [lindex $floating 0] among them"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
