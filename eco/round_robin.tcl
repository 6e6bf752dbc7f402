# Second stepping on the routed database
# The round-robin tie rule replaces the logic between the arbiter's kept
# top and grant vectors and adds the lane pointer's registers. The cone comes
# from the resynthesized copy (eco/cone.py); everything else stays where the
# base layout has it. New cells go into the room left in the arbiter's fence,
# the pointer's registers join clock leaves and scan chains of the arbiter,
# and the router finishes only the touched nets.
source flow/settings.tcl
source flow/settings_route.tcl
set eco_results $::env(ECO_RESULTS)
read_db $results/eco.odb
source flow/libraries.tcl
source flow/timing.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $upper_clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]
source $eco_results/cone.tcl

set max_fanout 8
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
proc is_sequential {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_*df* $master] || [string match sg13g2_*lgcp* $master] ||
                [string match RM_* $master] || [$inst isBlock]}]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Connectivity and placement before the edit
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

remove_fillers
set nets_before [net_pins $block]
set cells_before [cell_places $block]
global_route -start_incremental

# Old cone
# The drivers of the grant vector go, with every gate of the arbiter behind
# them that feeds nothing else, back to the top vector and the registers.
set removed [dict create]
foreach name $eco_anchors {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: anchor net $name is missing"
  }
  set inst [net_driver $net]
  if {$inst eq "NULL" || [is_sequential $inst]} {
    error "ECO: anchor net $name has no gate as driver"
  }
  dict set removed [$inst getName] $inst
}
set growing 1
while {$growing} {
  set growing 0
  foreach inst [dict values $removed] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[string match u_arbiter.top_vec* [$net getName]]} {
        continue
      }
      set source [net_driver $net]
      if {$source eq "NULL" || [dict exists $removed [$source getName]] || [is_sequential $source]} {
        continue
      }
      if {[lsearch -exact $eco_units [lindex [split [$source getName] .] 0]] < 0 ||
          [lsearch -exact $eco_keep [$source getName]] >= 0} {
        continue
      }
      set dead 1
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![dict exists $removed [[$sink getInst] getName]]} {
          set dead 0
        }
      }
      if {$dead && [llength [$net getBTerms]] == 0} {
        dict set removed [$source getName] $source
        set growing 1
      }
    }
  }
}
set removed_names [lsort [dict keys $removed]]
set removed_masters {}
foreach inst [dict values $removed] {
  lappend removed_masters [[$inst getMaster] getName]
}
puts "ECO: [llength $removed_names] cells of the old cone removed: $removed_masters"
set freed_nets {}
foreach inst [dict values $removed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend freed_nets $net
    }
  }
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $freed_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# New cone
set db [ord::get_db]
set group [$block findGroup arbiter]
if {$group eq "NULL"} {
  error "ECO: the arbiter's fence group is missing"
}
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  odb::dbNet_create $block $name
}
set new_cells {}
set new_registers {}
foreach cell $eco_cells {
  lassign $cell name master register
  if {[$block findInst $name] ne "NULL"} {
    error "ECO: cell $name exists already"
  }
  if {$register} {
    if {![dict exists $scan_twins $master]} {
      error "ECO: no scan twin for $master"
    }
    set master [dict get $scan_twins $master]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {[string match u_arbiter.* $name]} {
    $group addInst $inst
  }
  lappend new_cells $inst
  if {$register} {
    lappend new_registers $inst
  }
}
set choices [dict create]
foreach pin $eco_pins {
  lassign $pin name mterm kind ref
  set inst [$block findInst $name]
  switch $kind {
    new - net {
      set net [$block findNet $ref]
    }
    pin {
      set net NULL
      foreach alternative $ref {
        lassign [split $alternative /] other other_pin
        set other_inst [$block findInst $other]
        if {$other_inst ne "NULL"} {
          set net [[$other_inst findITerm $other_pin] getNet]
          break
        }
      }
      if {$net eq "NULL"} {
        error "ECO: none of $ref, which $name/$mterm needs, is in the layout"
      }
    }
    port {
      set net [[$block findBTerm $ref] getNet]
    }
    sibling {
      dict set choices "$name/$mterm" $ref
      continue
    }
    default {
      error "ECO: $name/$mterm has a source of kind $kind"
    }
  }
  if {$net eq "NULL"} {
    error "ECO: no net for $name/$mterm ($kind $ref)"
  }
  [$inst findITerm $mterm] connect $net
}

# Fanout of the base layout's nets
# A base net that the new cone also reads can pass the fanout limit. The new
# loads then move behind a buffer of their own on that net.
set new_names {}
foreach inst $new_cells {
  lappend new_names [$inst getName]
}
set buffered 0
foreach net [lsort -unique [lmap iterm [concat {*}[lmap inst $new_cells {$inst getITerms}]] {$iterm getNet}]] {
  if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $eco_nets [$net getName]] >= 0} { continue }
  if {[sinks $net] <= $max_fanout} { continue }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $new_names [[$iterm getInst] getName]] >= 0} {
      lappend loads $iterm
    }
  }
  incr buffered
  set unit [lindex [split [[[lindex $loads 0] getInst] getName] .] 0]
  set name [string map {[ \\[ ] \\]} "$unit.eco_fanout_$buffered"]
  if {$unit eq "u_arbiter"} {
    set name [string map {[ \\[ ] \\]} "u_arbiter.eco_rr_fanout_$buffered"]
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
  if {$unit eq "u_arbiter"} {
    $group addInst $buffer
  }
  set branch [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  lappend new_cells $buffer
  lappend eco_nets [$branch getName]
  puts "ECO: [llength $loads] new loads of [$net getName] moved behind $name"
}

# Revision in the ID register
# The stepping's ID ends in 02 where the base revision's ends in 01. The
# select of address 0x000 reaches bit 0 of the read value on one gate input,
# which takes a tie-low cell, and an OR gate adds the select to bit 1 at one
# gate input. eco/id_select.py finds both pins in the routed netlist, each
# where the read register's next state then equals the reference's.
source $eco_results/id_select.tcl
proc base_pin {block name mterm} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: $name of the ID's read path is missing"
  }
  set iterm [$inst findITerm $mterm]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: $name/$mterm is not connected"
  }
  return $iterm
}
set bit0_select [base_pin $block {*}$id_zero_pin]
set bit1_value [base_pin $block {*}$id_one_pin]
set id_select [$block findNet $id_select_net]
if {$id_select eq "NULL" || [$bit0_select getNet] ne $id_select} {
  error "ECO: the ID select $id_select_net does not reach [lindex $id_zero_pin 0]"
}
set read_value [$bit1_value getNet]

set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] u_config.eco_id_tie]
set tie_net [odb::dbNet_create $block u_config.eco_id_low]
[$tie findITerm L_LO] connect $tie_net
$bit0_select disconnect
$bit0_select connect $tie_net

set gate [odb::dbInst_create $block [$db findMaster sg13g2_or2_1] u_config.eco_id_or]
set gate_net [odb::dbNet_create $block u_config.eco_id_read_1]
[$gate findITerm A] connect $read_value
[$gate findITerm B] connect $id_select
[$gate findITerm X] connect $gate_net
$bit1_value disconnect
$bit1_value connect $gate_net
lappend new_cells $tie $gate
lappend eco_nets [$tie_net getName] [$gate_net getName]
puts "ECO: ID select [$id_select getName] leaves bit 0 at [join $id_zero_pin /] and joins bit 1 at [join $id_one_pin /]"

# First places
# Each new cell starts at the mean place of the cells that it connects to,
# repeated so that cells between new ones settle in between. Nets of more
# than 20 pins say little about a place and are left out.
set fence [lindex [[$block findRegion arbiter] getBoundaries] 0]
set fence_centre [list [expr {([$fence xMin] + [$fence xMax]) / 2}] [expr {([$fence yMin] + [$fence yMax]) / 2}]]
set location [dict create]
foreach inst $new_cells {
  dict set location [$inst getName] $fence_centre
}

for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 20} { continue }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} { continue }
        if {[lsearch -exact $new_cells $other_inst] < 0} {
          lappend points [centre $other_inst]
        } else {
          lappend points [dict get $location [$other_inst getName]]
        }
      }
    }
    if {[llength $points] == 0} { continue }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set location [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $new_cells {
  lassign [dict get $location [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Clock, reset and scan enable
# Each pointer register takes the nearest net of an unchanged arbiter
# register on the same pin that has room under the fanout limit. No clock
# buffer is added, so the clock nets are the tree's own leaves.
set claimed [dict create]
foreach inst $new_registers {
  set here [centre $inst]
  foreach mterm {CLK RESET_B SCE} {
    if {$mterm eq "SCE"} {
      set candidates {}
      foreach other [$block getInsts] {
        if {[string match u_arbiter.* [$other getName]] && [$other findITerm SCE] ne "NULL" &&
            [lsearch -exact $new_registers $other] < 0} {
          lappend candidates [$other getName]
        }
      }
    } else {
      set candidates [dict get $choices "[$inst getName]/$mterm"]
    }
    set best NULL
    set best_distance 0
    foreach name $candidates {
      set other [$block findInst $name]
      set net [[$other findITerm $mterm] getNet]
      if {$net eq "NULL"} { continue }
      set load [sinks $net]
      if {[dict exists $claimed [$net getName]]} {
        incr load [dict get $claimed [$net getName]]
      }
      if {$load >= $max_fanout} { continue }
      set d [distance $here [centre $other]]
      if {$best eq "NULL" || $d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
    if {$best eq "NULL"} {
      error "ECO: no net with room for [$inst getName]/$mterm"
    }
    dict incr claimed [$best getName]
    [$inst findITerm $mterm] connect $best
    puts "ECO: [$inst getName]/$mterm on [$best getName] ([sinks $best] sinks)"
  }
}

# Scan chains
# Each pointer register goes into a chain just ahead of the nearest arbiter
# scan flop, which then shifts from it.
set taken {}
foreach inst $new_registers {
  set here [centre $inst]
  set best NULL
  set best_distance 0
  foreach other [$block getInsts] {
    if {![string match u_arbiter.* [$other getName]] || [$other findITerm SCD] eq "NULL"} { continue }
    if {[lsearch -exact $new_registers $other] >= 0 || [lsearch -exact $taken $other] >= 0} { continue }
    set d [distance $here [centre $other]]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  if {$best eq "NULL"} {
    error "ECO: no scan flop of the arbiter for [$inst getName]"
  }
  lappend taken $best
  set shift_in [[$best findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  [$best findITerm SCD] disconnect
  [$best findITerm SCD] connect $output
  [$inst findITerm SCD] connect $shift_in
  puts "ECO: [$inst getName] shifts into [$best getName] from [$shift_in getName]"
}

# Every pin of a new cell must be on a net.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    if {[$iterm getNet] eq "NULL"} {
      error "ECO: [$inst getName]/[$mterm getName] is not connected"
    }
  }
}
global_connect
write_db $eco_results/edit.odb

# Legalization
# Only the new cells move. Every cell of the base layout stays locked.
set status [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose
write_db $eco_results/place.odb

# Timing on estimated wires for the new nets
estimate_parasitics -placement
report_checks -path_delay max -through [get_nets u_arbiter.grant_vec*] -format full_clock_expanded -digits 3
report_worst_slack -max
report_worst_slack -min

# Touched nets
# A net whose pins changed, or that reaches a cell that was added or moved,
# loses its wires and is routed again.
set nets_after [net_pins $block]
set cells_after [cell_places $block]
set touched [dict create]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set moved 0
dict for {name place} $cells_after {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne $place} {
    incr moved
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  if {[$net getSigType] eq "CLOCK"} {
    puts "ECO: clock net $name rerouted"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: [llength $new_cells] cells added, $moved moved, [llength $removed_names] removed, [dict size $touched] touched nets, $destroyed wires removed"
global_route -end_incremental
write_db $eco_results/groute.odb

# Detailed routing of the touched nets
detailed_route -output_drc $eco_results/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
write_db $eco_results/route.odb

# Record of the edit
set record [open $eco_results/edit.txt w]
puts $record "removed [llength $removed_names]"
foreach name $removed_names {
  puts $record "removed_cell $name"
}
puts $record "added [llength $new_cells]"
foreach inst $new_cells {
  puts $record "added_cell [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $new_registers {
  puts $record "clock [$inst getName] [[[$inst findITerm CLK] getNet] getName]"
}
close $record
