# Scan stitch by location after the first global placement (reads ::scan_level, ::scan_chains, ::scan_report_dir, and at the top ::scan_partition_file)

namespace eval scan {

  proc center { inst } {
    set box [$inst getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }

  proc pin_location { bterm } {
    lassign [$bterm getFirstPinLocation] placed x y
    if { !$placed } {
      error "scan stitch: port [$bterm getName] is not placed"
    }
    return [list $x $y]
  }

  proc iterm_location { iterm } {
    lassign [$iterm getAvgXY] valid x y
    if { !$valid } {
      return [center [$iterm getInst]]
    }
    return [list $x $y]
  }

  # Equal shares along x
  proc split_by_x { items parts } {
    set total 0
    foreach item $items {
      incr total [llength [lindex $item 2]]
    }
    set groups {}
    set group {}
    set count 0
    foreach item [lsort -integer -index 0 $items] {
      lappend group $item
      incr count [llength [lindex $item 2]]
      if { [llength $groups] < $parts - 1 && $count * $parts >= $total * ([llength $groups] + 1) } {
        lappend groups $group
        set group {}
      }
    }
    lappend groups $group
    while { [llength $groups] < $parts } {
      lappend groups {}
    }
    return $groups
  }

  # Serpentine ending near a point
  # A band height of sqrt(3 A / n) gives the shortest expected path over an even spread.
  proc serpentine { items end_x end_y row_height } {
    if { [llength $items] < 2 } {
      return $items
    }
    set xs [lsort -integer [lmap item $items { lindex $item 0 }]]
    set ys [lsort -integer [lmap item $items { lindex $item 1 }]]
    set x_low [lindex $xs 0]
    set x_high [lindex $xs end]
    set y_low [lindex $ys 0]
    set y_high [lindex $ys end]
    set area [expr { max(1.0, double($x_high - $x_low)) * max(1.0, double($y_high - $y_low)) }]
    set height [expr { max($row_height, int(sqrt(3.0 * $area / [llength $items]))) }]
    set bands [expr { ($y_high - $y_low) / $height + 1 }]

    set rows [lrepeat $bands {}]
    foreach item $items {
      set band [expr { ([lindex $item 1] - $y_low) / $height }]
      lset rows $band [concat [lindex $rows $band] [list $item]]
    }
    if { abs($end_y - $y_low) < abs($end_y - $y_high) } {
      set rows [lreverse $rows]
    }
    set eastward [expr { abs($end_x - $x_high) < abs($end_x - $x_low) }]
    if { $bands % 2 == 0 } {
      set eastward [expr { !$eastward }]
    }
    set order {}
    foreach row $rows {
      set row [lsort -integer -index 0 $row]
      if { !$eastward } {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set eastward [expr { !$eastward }]
    }
    return $order
  }

  # Out and back, both ends near the ports
  proc u_turn { items port_x port_y row_height } {
    lassign [split_by_x $items 2] west east
    set outward [lreverse [serpentine $west $port_x $port_y $row_height]]
    return [concat $outward [serpentine $east $port_x $port_y $row_height]]
  }

  proc loads { net } {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "OUTPUT" } {
        incr count
      }
    }
    return $count
  }

  # Dead tie-offs of the scan ports
  proc remove_unloaded { net } {
    if { [loads $net] > 0 } {
      return
    }
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
      set master [[$inst getMaster] getName]
      if { ![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master] } {
        continue
      }
      set inputs {}
      set outputs {}
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if { $other eq "NULL" || [$iterm getSigType] in {POWER GROUND} } {
          continue
        }
        if { [$iterm getIoType] eq "OUTPUT" } {
          lappend outputs $other
        } else {
          lappend inputs $other
        }
      }
      set live 0
      foreach other $outputs {
        incr live [loads $other]
      }
      if { $live > 0 } {
        continue
      }
      odb::dbInst_destroy $inst
      foreach other $outputs {
        odb::dbNet_destroy $other
      }
      foreach other $inputs {
        remove_unloaded $other
      }
    }
  }

  proc connect_input { iterm net } {
    set old [$iterm getNet]
    if { $old ne "NULL" } {
      $iterm disconnect
      remove_unloaded $old
    }
    $iterm connect $net
  }

  proc drive_port { bterm net } {
    set old [$bterm getNet]
    $bterm disconnect
    if { $old ne "NULL" } {
      remove_unloaded $old
    }
    $bterm connect $net
  }

  proc output_net { block iterm } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      set name [regsub -all {[^A-Za-z0-9_]} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _]
      set net [odb::dbNet_create $block scan_$name]
      $iterm connect $net
    }
    return $net
  }

  proc place_at { inst location } {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }

  # Nearby loads in equal parts
  proc clusters { items parts } {
    if { $parts <= 1 } {
      return [list $items]
    }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    set items [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $items]
    set first [expr { $parts / 2 }]
    set cut [expr { ([llength $items] * $first + $parts / 2) / $parts }]
    return [concat [clusters [lrange $items 0 $cut-1] $first] \
                   [clusters [lrange $items $cut end] [expr { $parts - $first }]]]
  }

  # Loads behind a net's buffers and inverter pairs, which are taken out
  proc unbuffer { net { inverted 0 } } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master] } {
        if { $inverted } {
          error "scan stitch: [$inst getName] takes [$net getName] inverted"
        }
        lappend loads $iterm
        continue
      }
      set branch [[$inst findITerm [expr { [string match sg13g2_buf_* $master] ? "X" : "Y" }]] getNet]
      odb::dbInst_destroy $inst
      if { $branch ne "NULL" } {
        lappend loads {*}[unbuffer $branch [expr { $inverted ^ [string match sg13g2_inv_* $master] }]]
        odb::dbNet_destroy $branch
      }
    }
    return $loads
  }

  proc buffer_tree { block net master fanout prefix } {
    set items {}
    foreach iterm [unbuffer $net] {
      if { [$iterm getNet] ne $net } {
        $iterm connect $net
      }
      lappend items [list {*}[iterm_location $iterm] $iterm]
    }
    set level 0
    set count 0
    while { [llength $items] > $fanout } {
      set next {}
      set index 0
      foreach cluster [clusters $items [expr { ([llength $items] + $fanout - 1) / $fanout }]] {
        set buffer [odb::dbInst_create $block $master ${prefix}_buffer_${level}_${index}]
        set branch [odb::dbNet_create $block ${prefix}_${level}_${index}]
        set sum_x 0
        set sum_y 0
        foreach item $cluster {
          lassign $item x y iterm
          $iterm disconnect
          $iterm connect $branch
          incr sum_x $x
          incr sum_y $y
        }
        set location [list [expr { $sum_x / [llength $cluster] }] [expr { $sum_y / [llength $cluster] }]]
        place_at $buffer $location
        [$buffer findITerm X] connect $branch
        set input [$buffer findITerm A]
        $input connect $net
        lappend next [list {*}$location $input]
        incr index
        incr count
      }
      set items $next
      incr level
    }
    return [list $count $level]
  }
}

foreach name {scan_level scan_chains scan_report_dir} {
  if { ![info exists ::$name] } {
    error "scan stitch: ::$name must be set before this script is sourced"
  }
}

set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set sync_stage {(^|[./])meta(\$|_reg|\[|$)}

# Chain ports as declared in the RTL
for { set index 0 } { $index <= $::scan_chains } { incr index } {
  foreach port {scan_in scan_out} {
    set declared [expr { [$block findBTerm "$port\[$index\]"] ne "NULL" }]
    if { $declared != ($index < $::scan_chains) } {
      error "scan stitch: $::scan_level does not declare $port\[[expr { $::scan_chains - 1 }]:0\]"
    }
  }
}

# Scan flops, each synchronizer's first stage joined to its second
# The first stage of a synchronizer may feed nothing but its second stage, and no chain may
# end on it, so the pair moves as one element with the second stage right behind it.
set flops {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdfrbp* [[$inst getMaster] getName]] } {
    dict set flops [$inst getName] $inst
  }
}
set paired {}
set elements {}
dict for {name inst} $flops {
  if { ![regexp $sync_stage $name] } {
    continue
  }
  set sinks {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if { [$iterm getIoType] ne "OUTPUT" } {
      lappend sinks $iterm
    }
  }
  set sink [lindex $sinks 0]
  if { [llength $sinks] != 1 || [[$sink getMTerm] getName] ne "D" || ![dict exists $flops [[$sink getInst] getName]] } {
    error "scan stitch: synchronizer stage $name does not feed exactly one flop"
  }
  dict set paired [[$sink getInst] getName] 1
  lappend elements [list {*}[scan::center $inst] [list $inst [$sink getInst]]]
}
dict for {name inst} $flops {
  if { ![dict exists $paired $name] && ![regexp $sync_stage $name] } {
    lappend elements [list {*}[scan::center $inst] [list $inst]]
  }
}

# Chain order
# A link is a flop, or a partition's chain as {instance chain length first last}.
set chains {}
if { $::scan_level eq "ec_band" } {

  # Strips in scan_in pin order
  set ports {}
  for { set index 0 } { $index < $::scan_chains } { incr index } {
    lappend ports [list {*}[scan::pin_location [$block findBTerm "scan_in\[$index\]"]] $index]
  }
  foreach group [scan::split_by_x $elements $::scan_chains] port [lsort -integer -index 0 $ports] {
    lassign $port port_x port_y index
    set links {}
    foreach item [scan::u_turn $group $port_x $port_y $row_height] {
      lappend links {*}[lindex $item 2]
    }
    dict set chains $index $links
  }

} elseif { $::scan_level eq "lucerne_ec" } {

  # Partitions and their chains
  set partitions {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "ec_band" } {
      lappend partitions [list {*}[scan::center $inst] $inst]
    }
  }
  set partitions [lmap item [lsort -integer -index 0 $partitions] { lindex $item 2 }]
  if { ![info exists ::scan_partition_file] } {
    error "scan stitch: ::scan_partition_file must name the partition's chain table"
  }
  set table [open $::scan_partition_file]
  set partition_chains {}
  foreach line [lrange [split [string trim [read $table]] \n] 1 end] {
    lassign [split $line \t] index length latch_count first last
    dict set partition_chains $index [list $length $first $last]
  }
  close $table
  set per_partition [dict size $partition_chains]
  set per_chain [expr { [llength $partitions] * $per_partition / $::scan_chains }]
  if { $per_chain < 1 || $per_chain * $::scan_chains != [llength $partitions] * $per_partition
       || $per_partition % $per_chain != 0 } {
    error "scan stitch: [llength $partitions] partitions of $per_partition chains do not share out over $::scan_chains chains"
  }

  # Top registers, one strip a chain
  # Each strip ends next to the partition chain that follows it. Partition chains of one top
  # chain stay in one partition, so only the step into the partition changes clock tree.
  set index 0
  foreach group [scan::split_by_x $elements $::scan_chains] {
    set first_chain [expr { $index * $per_chain }]
    set partition [lindex $partitions [expr { $first_chain / $per_partition }]]
    set entry [scan::iterm_location [$partition findITerm "scan_in\[[expr { $first_chain % $per_partition }]\]"]]
    set links {}
    foreach item [scan::serpentine $group {*}$entry $row_height] {
      lappend links {*}[lindex $item 2]
    }
    for { set chain $first_chain } { $chain < $first_chain + $per_chain } { incr chain } {
      set inner [expr { $chain % $per_partition }]
      lappend links [list $partition $inner {*}[dict get $partition_chains $inner]]
    }
    dict set chains $index $links
    incr index
  }

} else {
  error "scan stitch: unknown level $::scan_level"
}

# Stitch
# A lockup latch, open while clk is low, is placed wherever a chain passes from one clock tree
# to another, so that the skew between the top's tree and a partition's cannot break hold in shift.
set clock_net [[$block findBTerm clk] getNet]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set latches {}
set summary {}
set listing {}
dict for {index links} $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set source [$scan_in getNet]
  if { $source eq "NULL" } {
    set source [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $source
  }
  set tree port
  set length 0
  set latch_count 0
  set names {}
  set first_name ""
  foreach link $links {
    if { [llength $link] == 1 } {
      set link_tree top
      set link_first [$link getName]
      set link_last $link_first
      set input [$link findITerm SCD]
      set location [scan::center $link]
    } else {
      lassign $link partition inner partition_length first last
      set link_tree [$partition getName]
      set link_first [$partition getName]/$first
      set link_last [$partition getName]/$last
      set input [$partition findITerm "scan_in\[$inner\]"]
      set location [scan::iterm_location $input]
    }

    if { $tree ne "port" && $tree ne $link_tree } {
      set latch_name [expr { $latch_count == 0 ? "scan_lockup_$index" : "scan_lockup_${index}_$latch_count" }]
      set latch [odb::dbInst_create $block $latch_master $latch_name]
      set tie [odb::dbInst_create $block $tie_master ${latch_name}_tie]
      set high [odb::dbNet_create $block ${latch_name}_high]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm GATE_N] connect $clock_net
      [$latch findITerm D] connect $source
      set source [odb::dbNet_create $block ${latch_name}_q]
      [$latch findITerm Q] connect $source
      scan::place_at $latch $previous_location
      scan::place_at $tie $previous_location
      lappend latches $latch_name
      lappend names "$latch_name (lockup latch)"
      incr latch_count
    }

    scan::connect_input $input $source
    if { [llength $link] == 1 } {
      set source [scan::output_net $block [$link findITerm Q]]
      incr length
      lappend names $link_first
    } else {
      set source [scan::output_net $block [$partition findITerm "scan_out\[$inner\]"]]
      incr length $partition_length
      lappend names "[$partition getName] chain $inner ($partition_length flops, $first to $last)"
    }
    if { $first_name eq "" } {
      set first_name $link_first
    }
    set last_name $link_last
    set tree $link_tree
    set previous_location $location
  }

  if { $length == 0 } {
    error "scan stitch: chain $index of $::scan_level is empty"
  }
  if { [regexp $sync_stage $last_name] } {
    error "scan stitch: chain $index ends on the synchronizer stage $last_name"
  }
  scan::drive_port [$block findBTerm "scan_out\[$index\]"] $source
  lappend summary [list $index $length $latch_count [string map {\\ {}} $first_name] [string map {\\ {}} $last_name]]
  lappend listing [list $index [lmap name $names { string map {\\ {}} $name }]]
}

# Buffer tree on scan_en
# Every scan flop and clock gate loads scan_en, far past the kit's fanout limit of 8. Buffers
# that an earlier repair put on the net are taken out first, so the tree follows the placement.
set scan_enable_net [[$block findBTerm scan_en] getNet]
lassign [scan::buffer_tree $block $scan_enable_net [$db findMaster sg13g2_buf_4] 8 scan_en] buffers levels
global_connect

# Chain report and table
file mkdir $::scan_report_dir
set report [open $::scan_report_dir/scan_chains.rpt w]
puts $report "$::scan_level: [dict size $chains] chains, [llength $latches] lockup latches, scan_en tree of $buffers buffers in $levels levels\n"
puts $report [format "%-6s %-7s %-8s %s" chain length latches "first / last element"]
set summary [lsort -integer -index 0 $summary]
set listing [lsort -integer -index 0 $listing]
foreach row $summary {
  lassign $row index length latch_count first last
  puts $report [format "%-6s %-7s %-8s %s" $index $length $latch_count $first]
  puts $report [format "%-23s%s" "" $last]
}
if { [llength $latches] > 0 } {
  puts $report "\nlockup latches: [join $latches { }]"
}
foreach row $listing {
  lassign $row index names
  puts $report "\nchain $index, from scan_in\[$index\] to scan_out\[$index\]"
  foreach name $names {
    puts $report "  $name"
  }
}
close $report

set table [open $::scan_report_dir/scan_chains.tsv w]
puts $table "chain\tlength\tlatches\tfirst\tlast"
foreach row $summary {
  puts $table [join $row \t]
}
close $table

puts "scan stitch: $::scan_level has [dict size $chains] chains of [lmap row $summary { lindex $row 1 }] flops,\
      [llength $latches] lockup latches and $buffers scan_en buffers"
