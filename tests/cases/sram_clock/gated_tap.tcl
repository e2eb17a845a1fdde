# A tree buffer behind a clock gate must be refused as an SRAM's clock tap

source flow/common/sram_clock.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

set gated ""
set ungated ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$gated eq "" && [regexp {^clkbuf_.*__[0-9]+_$} $name]} {
        set gated $name
    }
    if {$ungated eq "" && [regexp {^clkbuf_.*_clk$} $name]} {
        set ungated $name
    }
}
if {$gated eq "" || $ungated eq ""} {
    error "gated_tap: no gated or no ungated tree buffer in $::env(ODB)"
}
if {![ungated_tap $block $ungated]} {
    error "gated_tap: $ungated on the clk tree was refused"
}
if {[ungated_tap $block $gated]} {
    puts "gated_tap: $gated was taken"
    exit 0
}
error "sram_clock: $gated, behind a clock gate, is not on the ungated clk tree"
