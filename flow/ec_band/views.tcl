# Timing view of the partition at one corner, in a session of its own

# With several corners loaded, the fast view takes the slow corner's
# clock-to-output and hides hold misses at the top, so each corner is written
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
# The standard cells' Liberty is the one that sign-off and the project's
# flat timing read, the flow platform's copy of the kit's (revision 0.1.3).
# The kit's revision 0.1.4, which placement and repair read, is about 3%
# slower, and a view built from it stood 0.23 ns behind the 160 MHz
# partition's own sign-off on the same path.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
# The single-port derivative's SRAMs join the list where the flow names them
set masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
if {[info exists ::env(SP_SRAMS)]} {
    lappend masters {*}$::env(SP_SRAMS)
}
foreach master $masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_$srams.lib
}
read_db $results/final.odb

# Parasitics of the corner (flow/common/corner_spef.tcl)
source flow/common/corner_spef.tcl
read_corner_spef $results/views_nominal.spef $corner $results/views/parasitics

# The views' constraints leave the pin drivers out, so the top's own cells
# drive the pins and no clock driver is counted into every arc. The wires are
# read first, because the port budgets pick their reference register by the
# clock arrivals on them.
set ::clock_tree_built 1
read_sdc constraints/ec_band_views.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ec_band_$cells -cell_name ec_band $results/views/ec_band_$corner.lib
