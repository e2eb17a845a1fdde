# Partition placement: first placement, scan stitching, placement again, repair

source flow/common/libraries.tcl
source flow/ec_band/settings.tcl
set results $::env(RESULTS)
read_db $results/pdn.odb
source flow/common/constraints.tcl
source flow/common/rc.tcl
source flow/common/layers.tcl
source flow/common/hooks.tcl

# First placement
global_placement -timing_driven -density $place_density

# Spare cells, where the outline's flow names them
# They are placed and fixed ahead of the scan stitch, so the spare flops join
# the chains and the second placement works round the clusters.
if {[info exists ::env(SPARES)]} {
    source $::env(SPARES)
}

# Scan chains
# The stitch orders each chain by where its flops now stand, adds the lockup
# latches and the scan_en tree, and leaves them for the second placement.
set ::scan_level ec_band
set ::scan_chains $scan_chains
set ::scan_report_dir $results/reports
source $::env(SCAN_STITCH_TCL)

# Placement again with the chains
global_placement -timing_driven -incremental -density $place_density

# Port buffers
# Every switching port gets a buffer of its own, so that the top sees one
# known pin load and drive. Repairs had left some ports straight on logic.
buffer_ports

# Repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
global_connect
check_placement -verbose -report_file_name $results/reports/place_legality.rpt

# Reports
source flow/common/reports.tcl
report_stage place

# SRAM read stage
# The read data must reach its capture registers in what is left of the
# period after the access time, so these paths are reported on their own.
set sram_outputs {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_outputs {*}[get_pins -quiet [$inst getName]/A_DOUT*]
    }
}
report_checks -path_delay max -corner slow -through $sram_outputs -group_path_count 10 \
    -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 3 > $results/reports/place.sram_read.rpt
report_checks -path_delay max -corner slow -through $sram_outputs -group_path_count 100 \
    -endpoint_path_count 1 -format end > $results/reports/place.sram_read_ends.rpt

# Outline and pins for the top
write_abstract_lef $results/place.lef

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v

# Checks that stop the flow
# They come after the outputs are written, so that a failed stage can still
# be looked at.
tee -variable gaps {check_setup -unconstrained_endpoints -no_clock}
if {[string trim $gaps] ne ""} {
    error "timing: [string trim $gaps]"
}
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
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

# Grid estimate
report_grid place

# Congestion
# A trial global route after the database is written, so that the next stage
# starts from the placement alone.
tee -file $results/reports/place_congestion.rpt {global_route -allow_congestion -verbose}
