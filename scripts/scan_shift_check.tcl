# Chain lengths for the shift check: tclsh scan_shift_check.tcl ARGS TABLE NETLIST [PARTITION_TABLE PARTITION_NETLIST]

proc fail { message } {
    puts stderr "scan shift check: $message"
    exit 1
}

proc read_lengths { file } {
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if { [lindex $lines 0] ne "chain\tlength\tlatches\tfirst\tlast" } {
        fail "$file is not a chain table"
    }
    set lengths {}
    foreach line [lrange $lines 1 end] {
        lassign [split $line \t] chain length
        if { $chain != [llength $lengths] || ![string is integer -strict $length] || $length < 1 } {
            fail "$file: bad row '$line'"
        }
        lappend lengths $length
    }
    if { [llength $lengths] == 0 } {
        fail "$file lists no chain"
    }
    return $lengths
}

proc count_cells { file pattern } {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return [regexp -all -line "^\\s*$pattern\\s" $text]
}

proc sum { values } {
    return [tcl::mathop::+ 0 {*}$values]
}

lassign $argv args_file table netlist partition_table partition_netlist
set lengths [read_lengths $table]
set flops [count_cells $netlist {sg13g2_sdfrbpq?_\d}]

# Chains must hold every scan flop of both netlists
if { $partition_netlist ne "" } {
    set partition_flops [count_cells $partition_netlist {sg13g2_sdfrbpq?_\d}]
    set partition_lengths [read_lengths $partition_table]
    if { [sum $partition_lengths] != $partition_flops } {
        fail "partition chains hold [sum $partition_lengths] flops, its netlist $partition_flops"
    }
    set partitions [count_cells $netlist ec_band]
    set flops [expr { $flops + $partitions * $partition_flops }]
    puts "$partitions partitions of $partition_flops scan flops in [llength $partition_lengths] chains"
}
if { [sum $lengths] != $flops } {
    fail "chains hold [sum $lengths] flops, the netlists $flops"
}
puts "[llength $lengths] chains of $lengths flops, $flops in all"

set channel [open $args_file w]
set chain 0
foreach length $lengths {
    puts $channel "+length$chain=$length"
    incr chain
}
close $channel
