# gatesyn script for both levels: gatesyn tools/synth.tcl LEVEL BINS OUT SDC SOURCES..

lassign $argv level bins out sdc
set sources [lrange $argv 4 end]
if {$level ni {ec_band lucerne_ec} || $sources eq ""} {
    error "usage: gatesyn tools/synth.tcl ec_band|lucerne_ec BINS OUT SDC SOURCES.."
}
file mkdir $out
set_thread_count 4

# Slow corner, standard cells first for the units
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x16_c2_bm_bist
}
# The single-port derivative's partition SRAMs
if {[info exists ::env(SYNTH_MACROS)]} {
    lappend macros {*}$::env(SYNTH_MACROS)
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wires from the technology LEF rather than the wire load model
read_lef -tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Cells kept out of the netlist
# Flops map to dfrbp_1 and dfrbpq_1 only, because the scan swap after the
# floorplan replaces them by sdfrbp_1 and sdfrbpq_1 pin for pin. Clock gates
# come only from the wrapper, and hold buffers are left to layout.
set_dont_use {
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
    sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_sighold sg13g2_antennanp
}

# Registers as written
# Sign-off pairs the final netlist with the RTL register by register, so no
# register is merged, dropped for being constant or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
# BINS comes from the generated package that both levels import, so it must
# be the value that this run was asked for.
set package [lsearch -inline $sources *ec_config_pkg.sv]
set file [open $package]
set text [read $file]
close $file
if {![regexp {localparam\s+int\s+BINS\s*=\s*(\d+)\s*;} $text -> package_bins] || $package_bins != $bins} {
    error "$package does not hold BINS = $bins, so regenerate it with scripts/gen_twiddle.py"
}

set options [list -top $level]
if {$level eq "lucerne_ec"} {
    lappend options -blackbox ec_band
}
read_rtl {*}$options {*}$sources
link_design

# Always-enabled clock gates would otherwise be swept
set_dont_touch [get_cells -hierarchical *.u_cell]

read_sdc -read_dir /opt/signoff $sdc

# Paths get 5% of late derate beyond the constraints' own, as room for what
# placement and repair lose. Buffer trees are still left to placement. A
# grade may set another share in SYNTH_DERATE.
set derate [expr {[info exists ::env(SYNTH_DERATE)] ? $::env(SYNTH_DERATE) : 0.05}]
set_layout_estimate -figures [list derate $derate]

# A grade may ask for more effort in SYNTH_EFFORT
set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}]
synthesize -effort $effort -stages $out/stages

write_netlist $out/$level.v

# Reports
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types -violators > $out/design_rules.txt
report_self_check > $out/self_check.txt
