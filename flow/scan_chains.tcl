# Scan chains by location
set block [ord::get_db_block]

# The clock pin that drives a net, through clock gates and buffers
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    foreach input {CLK A} {
      set pin [$inst findITerm $input]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        return [clock_root [$pin getNet]]
      }
    }
  }
  return ""
}

# The port that drives a net, through buffers
proc port_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return [port_root [[[$iterm getInst] findITerm A] getNet]]
    }
  }
  return ""
}

# Registers by clock
set by_clock {clk {} axi_clk {}}
set second_stage {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }

  # A spare flop has its clock tied low, so a chain through it would not shift.
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $by_clock $root]} {
    error "[$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  dict lappend by_clock $root [list $inst $x $y]
  if {[port_root [[$inst findITerm D] getNet]] in {rst_n axi_rst_n}} {
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
        dict set second_stage $inst [$iterm getInst]
      }
    }
  }
}

# The serpentine order of one band
proc band_order {registers} {
  set registers [lsort -integer -index 2 $registers]
  set half [expr {[llength $registers] / 2}]
  set lower [lsort -integer -index 1 [lrange $registers 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $registers $half end]]
  return [lmap register [concat $lower $upper] { lindex $register 0 }]
}

# Chains
# Chain 15 holds the axi_clk registers, and chains 0 to 14 split the clk
# registers into horizontal bands of equal count, bottom to top. Each chain
# runs east along the lower half of its band and back west along the upper
# half, so that it starts and ends near the scan pins on the west edge.
set chains {}
set core_registers [lsort -integer -index 2 [dict get $by_clock clk]]
set core_chains [expr {$scan_chains - 1}]
set count [llength $core_registers]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [band_order [lrange $core_registers $first $last]]
}
lappend chains [band_order [dict get $by_clock axi_clk]]

# A synchronizer's second stage follows its first, so that no chain ends
# on a first stage and the first stage feeds nothing but its second.
set moved [dict values $second_stage]
set ordered {}
foreach chain $chains {
  set order {}
  foreach inst $chain {
    if {$inst in $moved} {
      continue
    }
    lappend order $inst
    if {[dict exists $second_stage $inst]} {
      lappend order [dict get $second_stage $inst]
    }
  }
  lappend ordered $order
}
set chains $ordered

# Stitching
set chain 0
foreach order $chains {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set previous [$port getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
    }
    set previous [$q getNet]
  }

  # The chain's output replaces the tie cell that held the port low.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie ne "NULL"} {
    foreach iterm [$tie getITerms] {
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tie getITerms]] == 0} {
      odb::dbNet_destroy $tie
    }
  }
  puts [format "scan chain %2d: %5d registers on %s" $chain [llength $order] [expr {$chain == $axi_scan_chain ? "axi_clk" : "clk"}]]
  incr chain
}
