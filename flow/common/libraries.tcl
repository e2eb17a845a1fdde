# Kit views, corners and threads

set_thread_count $::env(THREADS)

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x16_c2_bm_bist
}
if {[info exists ::env(SP_SRAMS)]} {
    lappend sram_masters {*}$::env(SP_SRAMS)
}

# LEF views travel inside the database once the floorplan exists
if {[[ord::get_db] getTech] eq "NULL"} {
    read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach master $sram_masters {
        read_lef $kit_dir/sg13g2_sram/lef/$master.lef
    }
}

# Setup at slow, hold at fast
define_corners slow fast
read_liberty -corner slow $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
    read_liberty -corner slow $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
