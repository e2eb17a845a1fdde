# Scan flop swap, sourced after initialize_floorplan and before the power grid (reads ::scan_level)

if { ![info exists ::scan_level] } {
  error "scan swap: ::scan_level must be set before this script is sourced"
}

set block [ord::get_db_block]
set db [ord::get_db]

set twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set scan_enable_term [$block findBTerm scan_en]
if { $scan_enable_term eq "NULL" || [$scan_enable_term getNet] eq "NULL" } {
  error "scan swap: $::scan_level has no scan_en port"
}
set scan_enable_net [$scan_enable_term getNet]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_root { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set ports [$net getBTerms]
    if { [llength $ports] > 0 } {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    switch -glob -- [[$inst getMaster] getName] {
      sg13g2_buf_* - sg13g2_inv_* { set net [[$inst findITerm A] getNet] }
      sg13g2_*lgcp_* { set net [[$inst findITerm CLK] getNet] }
      default { break }
    }
  }
  error "scan swap: no clock port found behind [[$iterm getInst] getName]"
}

# Flops to swap
# Shift runs on clk alone, so the TAP's registers on tck stay plain flops outside the chains.
set flops {}
set tap_flops 0
foreach inst [$block getInsts] {
  if { ![dict exists $twins [[$inst getMaster] getName]] } {
    continue
  }
  if { [scan_clock_root [$inst findITerm CLK]] eq "clk" } {
    lappend flops $inst
  } else {
    incr tap_flops
  }
}

# Swap in place
# The twin is larger, so the old instance is destroyed and the twin created under the same name,
# which keeps every register's RTL name for equivalence and the sign-off checks.
set names {}
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable_net
  lappend names $name
}

# Names and masters after the swap
set missing 0
foreach name $names {
  set inst [$block findInst $name]
  if { $inst eq "NULL" || [[$inst getMaster] getName] ni [dict values $twins] } {
    puts "scan swap: register $name was lost"
    incr missing
  }
}
set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match "sg13g2_*df*" $master] && $master ni [dict values $twins]
       && [scan_clock_root [$inst findITerm CLK]] eq "clk" } {
    puts "scan swap: [$inst getName] ($master) is a flop that the swap does not handle"
    incr left
  }
}
if { $missing > 0 || $left > 0 } {
  error "scan swap: $missing registers lost, $left plain flops left"
}

# Clock gates take scan_en as their test enable
# A gate whose SCE is tied or driven from elsewhere stays closed in shift, so the
# registers behind it would never move. The RTL wires test_enable to scan_en.
# The TAP's gate on tck is the exception: its registers are not on the chains.
set tck_term [$block findBTerm tck]
set tck_net [expr { $tck_term eq "NULL" ? "NULL" : [$tck_term getNet] }]
set gates 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } {
    continue
  }
  if { $tck_net ne "NULL" && [[$inst findITerm CLK] getNet] eq $tck_net } {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  while { $net ne $scan_enable_net } {
    set driver [expr { $net eq "NULL" ? "NULL" : [$net getFirstOutput] }]
    if { $driver eq "NULL" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]] } {
      error "scan swap: clock gate [$inst getName] has no scan_en on its SCE pin"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  incr gates
}

puts "scan swap: $::scan_level has [llength $names] scan flops and $gates clock gates on scan_en,\
      $tap_flops flops off clk left plain"
