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
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$srams.lib
read_liberty $::env(BAND_VIEWS)/ec_band_$corner.lib
read_db $results/final.odb

# Functional constraints without the port drivers
# The view must not count a driver into every input arc, because the chip's
# own cells drive the pins. The mode's constraints name drivers for sign-off,
# so set_driving_cell is set aside while they are read.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_for_signoff
proc set_driving_cell {args} {}
read_sdc constraints/lucerne_ec_func.sdc
rename set_driving_cell {}
rename set_driving_cell_for_signoff set_driving_cell
set_propagated_clock [all_clocks]

# Parasitics of the corner (flow/common/corner_spef.tcl)
# The chip reads this model in place of flat timing of the block. Built from
# the router's extraction and the kit's Liberty it was 0.17 ns optimistic on
# clock to output at slow, and from sign-off's extraction and the platform's
# Liberty, as the partition's views are built, 0.26 ns, so the top's model
# keeps the former.
source flow/common/corner_spef.tcl
read_corner_spef $results/final.spef $corner $results/views/parasitics

write_timing_model -library_name lucerne_ec_$cells -cell_name lucerne_ec $results/views/lucerne_ec_$corner.lib
