# Connectivity of a netlist or a database, for the cone comparison
# (scripts/eco_cone.py): one line an instance, pin and port

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {[info exists ::env(DB)]} {
    read_db $::env(DB)
} else {
    read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
        read_lef $kit_dir/sg13g2_sram/lef/$master.lef
    }
    read_lef $::env(BAND_LEF)
    read_verilog $::env(NETLIST)
    link_design lucerne_ec
}
set block [ord::get_db_block]

set out [open $::env(DUMP) w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $out [join [list port [$bterm getName] [expr {$net eq "NULL" ? "-" : [$net getName]}] [$bterm getIoType]] \t]
}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    puts $out [join [list inst [$inst getName] [$master getName] $x $y [$master getWidth] [$master getHeight]] \t]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        puts $out [join [list pin [$inst getName] [$mterm getName] [expr {$net eq "NULL" ? "-" : [$net getName]}] [$mterm getIoType]] \t]
    }
}
close $out
