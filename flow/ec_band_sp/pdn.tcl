# Partition power grid of the single-port memory derivative: Metal1 rails,
# Metal5 and TopMetal1 straps, SRAM grids

source flow/common/libraries.tcl
source flow/ec_band/settings.tcl
set results $::env(RESULTS)
read_db $results/floorplan.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

# Supply nets
# Every SRAM pin joins a net: VDD! and VDDARRAY! on VDD, VSS! on VSS.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Sizing at peak load
# The grid is the 5:1 partition's, and we size it for the same 50 mW, 42 mA in
# each net at 1.2 V, fed only at the north ends of the TopMetal1 straps, with
# the partition's share of the drop at 0.4% (4.8 mV a rail) and every wire
# and via under 56% of DCCURRENTDENSITY. The derivative's partition draws
# less (about 34 mW on the workload) on a core of about 1,061 x 677 um, so 26
# straps a net each carry about 1.6 mA at 50 mW over 677 um. A strap of 8 um
# at 0.021 ohm/sq has 1.8 ohm, and with its load spread along it the drop is
# I R / 2 = 1.4 mV, about as on the 5:1 partition (1.1 mV over 612 um). The
# rails and the stacks up to TopMetal1 take about 1.5 mV as before, so the
# partition should drop about 3 mV at 50 mW.
#
# Metal5 is the only layer over the SRAMs and the one that the SRAM read paths
# climb to, so the core keeps a single pair every 121 um there. It only evens
# out the TopMetal1 straps and takes 2% of the layer. Its straps stay under
# 1.4 um, because the LEF's two-cut rule for wider Metal5 kept the rails
# beside them from reaching TopMetal1 (PDN-0178). Over each SRAM a pair every
# 20 um crosses every Metal4 supply pin six or seven times and carries the
# SRAM's current (at most 7 mA into 18 straps) at under 0.1 mA/um.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER

# Rails
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# TopMetal1 straps, full height, centred on the core
set core_w [microns [[$block getCoreArea] dx]]
set straps [expr {int(($core_w - $tm1_width) / ($tm1_pitch / 2)) + 1}]
set tm1_offset [expr {($core_w - ($straps - 1) * $tm1_pitch / 2 - $tm1_width) / 2}]
set tm1_offset [expr {round($tm1_offset / 0.005) * 0.005}]
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
    -offset $tm1_offset -extend_to_boundary

# Metal5 straps, in the middle of a row so that they clear the rails' stacks
set row_h [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch $m5_pitch \
    -offset [expr {$m5_pitch / 2 - $row_h / 2 - $m5_width / 2}]

# Vias
# Stacks from the rails are kept to eight cuts wide (about 3.3 um), so that
# they block a sixth of the Metal2 and Metal4 tracks rather than two fifths.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $stack_columns
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grids
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch \
    -offset [expr {$sram_m5_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $results/reports/pdn_failed_vias.rpt

# Checks
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $results/reports/pdn_$net.rpt
}

# Report
set report [open $results/reports/pdn_grid.rpt w]
puts $report [format "%-10s %-10s %8s %8s %s" layer use width pitch "per net"]
puts $report [format "%-10s %-10s %8.2f %8s" Metal1 rails $rail_width "rows"]
puts $report [format "%-10s %-10s %8.2f %8.2f %d straps from x %.3f" TopMetal1 core $tm1_width $tm1_pitch $straps $tm1_offset]
puts $report [format "%-10s %-10s %8.2f %8.2f" Metal5 core $m5_width $m5_pitch]
puts $report [format "%-10s %-10s %8.2f %8.2f" Metal5 SRAMs $sram_m5_width $sram_m5_pitch]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set vias 0
    set layers {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                incr vias
            } else {
                dict incr layers [[$box getTechLayer] getName]
            }
        }
    }
    set pins {}
    set top [[$block getDieArea] yMax]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box yMax] == $top} {
                    dict set pins [$box xMin] 1
                }
            }
        }
    }
    set macro_pins 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            incr macro_pins
        }
    }
    puts $report "$name: [dict size $pins] TopMetal1 straps as pins at the north edge, $vias vias, SRAM supply pins $macro_pins, shapes $layers"
}
close $report

source flow/common/constraints.tcl
source flow/common/rc.tcl
source flow/common/reports.tcl
report_stage pdn

write_db $results/pdn.odb
write_def $results/pdn.def
