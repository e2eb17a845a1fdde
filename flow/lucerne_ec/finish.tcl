# Top-level hand-off: final database, netlists, constraints, abstract, parasitics and GDS

source flow/lucerne_ec/views.tcl
set results $::env(RESULTS)
set views $results/views
file mkdir $views
# The routed database, or the ECO's where the grade runs that stage (TOP_ECO)
if {[info exists ::env(TOP_ECO)] && $::env(TOP_ECO) eq "1"} {
    read_db $results/eco.odb
} else {
    read_db $results/route.odb
}
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]

# Layout
# The kit's technology LEF names the TopVia1 generate rule viaTop1Array,
# which the older technology LEF of other readers of the DEF lacks, so the
# grid's TopVia1 arrays are written out as plain shapes.
write_db $results/final.odb
write_def $results/final_generated.def
exec python3 scripts/def_via_shapes.py --rule viaTop1Array --input $results/final_generated.def \
    --output $results/final.def

# Netlists
# The plain netlist is for timing and simulation, the one with supply pins for
# netlist comparison. Filler and diode cells carry no logic and stay out of both.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        lappend physical [[$inst getMaster] getName]
    }
}
set physical [lsort -unique $physical]
write_verilog -remove_cells $physical $results/final.v
write_verilog -include_pwr_gnd -remove_cells $physical $results/final_pg.v
file copy -force $results/final.v $views/lucerne_ec.v

# Constraints with the built tree
write_sdc -no_timestamp $results/final.sdc
file copy -force $results/final.sdc $views/lucerne_ec.sdc

# Abstract for the chip
# Each used layer is blocked over the whole block except at the pins, so the
# chip routes over it only on TopMetal2.
write_abstract_lef -bloat_occupied_layers $views/lucerne_ec.lef

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $results/final.spef
file copy -force $results/final.spef $views/lucerne_ec.spef
read_spef $results/final.spef

source flow/common/reports.tcl
report_stage final extracted
source flow/common/sram_clock.tcl
report_sram_clocks $results/reports/final.sram_clock.rpt
source flow/lucerne_ec/clock_report.tcl
report_clock_arrivals $results/reports/final.latency.rpt

# GDS
# KLayout streams the DEF with the kit's layouts and puts the routed
# partition's GDS in place of its abstract. The SRAM layouts hold placeholder
# cells that are empty by design. Without the partition's GDS the stage ends
# here, after every other output.
if {![file exists $::env(BAND_GDS)]} {
    error "no GDS of the partition at $::env(BAND_GDS): the top ends at its DEF"
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_256x32_c2_bm_bist
exec python3 flow/lucerne_ec/merge_gds.py --def $results/final.def --top lucerne_ec \
    --map $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
    --lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef --lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    --lef $kit/sg13g2_sram/lef/$sram.lef --lef $::env(BAND_LEF) \
    --gds $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds --gds $kit/sg13g2_sram/gds/$sram.gds \
    --block ec_band=$::env(BAND_GDS) --allow-empty {RM_IHPSG13_\dP_BITKIT_16x2_.*} \
    --output $results/final.gds >@ stdout 2>@ stderr
file copy -force $results/final.gds $views/lucerne_ec.gds
