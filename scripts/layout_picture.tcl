# PNG of a layout: DEF=... PNG=... [LEFS=...] [WIDTH=...] openroad -exit layout_picture.tcl

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $kit_dir/sg13g2_sram/lef/RM_IHPSG13_*_bm_bist.lef] {
    read_lef $lef
}
if {[info exists ::env(LEFS)]} {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
}
read_def $::env(DEF)

set width 1600
if {[info exists ::env(WIDTH)]} {
    set width $::env(WIDTH)
}

# Of the metal only Metal5 is drawn, with the SRAM grids and the core's
# horizontal straps. The rails would fill the picture and the TopMetal1 straps
# would hide the cells.
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 TopMetal1 Via1 Via2 Via3 Via4 TopVia1} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width $width {*}$options $::env(PNG)
