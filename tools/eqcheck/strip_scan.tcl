#!/usr/bin/env tclsh
# Copy of a flat netlist without the connections that only stitched scan
# chains make: tclsh strip_scan.tcl IN.v OUT.v PORT.. [CELL/PIN..] [drop:GLOB..]
# Each output PORT becomes a plain wire, each PIN of every CELL instance is
# left open, and each instance whose name matches a GLOB is taken out (the
# spare flops, whose D is tied low and whose Q feeds only the chain), with its
# Q held at 0, which is all that a reset spare flop gives outside shift.

lassign $argv source target
set ports {}
set pins {}
set drops {}
set renames {}
foreach word [lrange $argv 2 end] {
    if {[string match drop:* $word]} {
        lappend drops [string range $word 5 end]
    } elseif {[string match rename:* $word]} {
        lappend renames [string range $word 7 end]
    } elseif {[string match */* $word]} {
        lappend pins [split $word /]
    } else {
        lappend ports $word
    }
}
if {$target eq "" || ![llength $ports]} {
    puts stderr "usage: tclsh strip_scan.tcl IN.v OUT.v PORT.. \[CELL/PIN..\]"
    exit 2
}

set in [open $source]
set text [read $in]
close $in

# Port list of the first module
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> list]} {
    puts stderr "strip_scan: $source has no module header"
    exit 1
}
lassign $list first last
set names [regexp -all -inline {[^\s,]+} [string range $text $first $last]]

# Output ports to wires, which keep their drivers and loads
foreach port $ports {
    set at [lsearch -exact $names $port]
    if {$at < 0} {
        puts stderr "strip_scan: $source has no port $port"
        exit 1
    }
    set names [lreplace $names $at $at]
    set pattern "\\moutput(\\s+(?:wire\\s+)?(?:\\\[\[^\\\]\]*\\\]\\s*)?)$port\\s*;"
    if {[regsub -- $pattern $text "wire\\1$port;" text] != 1} {
        puts stderr "strip_scan: $source declares no output $port"
        exit 1
    }
}
regsub {module\s+(\S+)\s*\([^;]*\)\s*;} $text "module \\1([join $names {, }]);" text

# Open pins of block instances
foreach pair $pins {
    lassign $pair cell pin
    set opened 0
    set result ""
    set rest $text
    while {[regexp -indices "\\m$cell\\s+\\S+\\s*\\(" $rest head]} {
        set start [lindex $head 1]
        set end [string first ";" $rest $start]
        set instance [string range $rest $start $end]
        incr opened [regsub "\\.${pin}\\s*\\(\[^()\]*\\)" $instance ".${pin}()" instance]
        append result [string range $rest 0 [expr {$start - 1}]] $instance
        set rest [string range $rest [expr {$end + 1}] end]
    }
    set text $result$rest
    if {!$opened} {
        puts stderr "strip_scan: $source has no instance of $cell with a connected $pin"
        exit 1
    }
}

# Taken spare flops under the names of the registers that they hold, so
# that registers pair by name; each line of a rename file is SPARE<tab>NAME
foreach path $renames {
    set stream [open $path]
    set lines [split [string trimright [read $stream] "\n"] "\n"]
    close $stream
    foreach line $lines {
        set fields [split $line "\t"]
        if {[llength $fields] != 2} {
            puts stderr "strip_scan: $path: unparsed line: $line"
            exit 1
        }
        lassign $fields spare name
        set name "\\[string map {\\ {}} $name] "
        set pattern "(\\m\\w+\\s+)[string map {. \\.} $spare](\\s*\\()"
        if {[regsub -all -- $pattern $text "\\1[string map {\\ \\\\ & \\&} $name]\\2" text] != 1} {
            puts stderr "strip_scan: $source has no single instance $spare"
            exit 1
        }
    }
}

# Instances taken out
foreach glob $drops {
    set dropped 0
    set result ""
    set rest $text
    while {[regexp -indices {\m([A-Za-z_]\w*)\s+(\S+)\s*\(([^;]*)\)\s*;} $rest whole master name]} {
        lassign $whole start end
        set instance [string range $rest {*}$name]
        append result [string range $rest 0 [expr {$start - 1}]]
        if {[string match $glob $instance]} {
            incr dropped
            if {[regexp {\.Q\s*\(\s*([^()\s]+)\s*\)} [string range $rest $start $end] - q]} {
                append result "assign $q = 1'b0;"
            }
        } else {
            append result [string range $rest $start $end]
        }
        set rest [string range $rest [expr {$end + 1}] end]
    }
    set text $result$rest
    if {!$dropped} {
        puts stderr "strip_scan: $source has no instance named $glob"
        exit 1
    }
}

set out [open $target w]
puts -nonewline $out $text
close $out
