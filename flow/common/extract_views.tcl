# Nominal parasitics of a final DEF, extracted as sign-off extracts them

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
# The single-port derivative's SRAMs join the list where the flow names them
set masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
if {[info exists ::env(SP_SRAMS)]} {
    lappend masters {*}$::env(SP_SRAMS)
}
foreach master $masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
foreach lef [split [string trim $::env(LEFS)]] {
    if {$lef ne ""} {
        read_lef $lef
    }
}
read_def $::env(DEF)

# The router's own extraction reads about 5% more capacitance from the same
# rules, which put the grade partition's view 0.3 ns behind its sign-off.
# LEFS names the abstracts of macros beyond the kit's SRAMs.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
