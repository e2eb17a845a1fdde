# Partition hand-off: final database, netlists, constraints, abstract and parasitics

source flow/common/libraries.tcl
source flow/ec_band/settings.tcl
set results $::env(RESULTS)
set views $results/views
file mkdir $views
read_db $results/route.odb
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]

# Layout
# The kit's technology LEF names the TopVia1 generate rule viaTop1Array, while
# the older technology LEF that other readers of the DEF load knows it as
# viagen56. The grid's TopVia1 arrays are written out as plain shapes, so that
# both read the same geometry.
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

# Constraints with the built tree
write_sdc -no_timestamp $results/final.sdc

# Abstract for the top
# Each used layer is blocked over the whole partition except at the pins, so
# the top routes over it only on TopMetal2.
write_abstract_lef -bloat_occupied_layers $views/ec_band.lef

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef

source flow/common/reports.tcl
report_stage final extracted
source flow/common/sram_clock.tcl
report_sram_clocks $results/reports/final.sram_clock.rpt
report_grid final
