# Metal-only stepping: the edit on the derivative's routed database
# Only pins are connected and disconnected, nets created and the taken spare
# flops renamed. No cell is added, moved, resized or removed. The touched
# nets lose their wires here and are routed by the next step.
source flow/settings.tcl
source flow/settings_route.tcl
set eco_results $::env(ECO_RESULTS)
read_db $results/final.odb
source flow/libraries.tcl
source flow/timing.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]
source $eco_results/map.tcl

set max_fanout 8
set clock_window 0.05

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}
proc move_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "edit: no clock arrival at [get_full_name $pin]"
  }
  return $late
}

# Connectivity and places before the edit
# Pins go by their cell's database handle, so that a renamed flop does not
# count as a change of its nets.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[$iterm getInst]/[[$iterm getMTerm] getName]"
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
    dict set places $inst [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}
set nets_before [net_pins $block]
set cells_before [cell_places $block]

# Cells of the edit
foreach entry $lp_eco_cells {
  lassign $entry name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "edit: $name is missing"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "edit: $name is a [[$inst getMaster] getName], not a $master"
  }
}

# Clock arrivals on extracted wires, before any pin moves
# The pointer registers join clock leaves of the arbiter whose arrival at
# the slow corner lies within the window of the loop registers' mean.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set loop_arrivals {}
foreach inst [$block getInsts] {
  if {[string match "${lp_eco_loop_registers}*" [$inst getName]]} {
    lappend loop_arrivals [late_arrival [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]]
  }
}
if {[llength $loop_arrivals] == 0} {
  error "edit: no loop register $lp_eco_loop_registers"
}
set loop_arrival [expr {[tcl::mathop::+ {*}$loop_arrivals] / [llength $loop_arrivals]}]
puts [format "loop registers: %d, clock arrival %.3f to %.3f ns, mean %.3f ns" [llength $loop_arrivals] \
  [tcl::mathfunc::min {*}$loop_arrivals] [tcl::mathfunc::max {*}$loop_arrivals] $loop_arrival]

set clock_leaves [dict create]
set reset_nets [dict create]
set enable_nets [dict create]
set arbiter_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_arbiter.* $name] || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  lappend arbiter_flops $inst
  set clock [[$inst findITerm CLK] getNet]
  if {![dict exists $clock_leaves [$clock getName]]} {
    set arrival [late_arrival [get_pins -of_objects [get_cells $name] -filter "name == CLK"]]
    dict set clock_leaves [$clock getName] [list $clock $arrival $inst]
  }
  # Registers with an asynchronous clear carry PN0 in their names.
  if {[string match {*$_*PN0*} $name]} {
    dict set reset_nets [[[$inst findITerm RESET_B] getNet] getName] [list [[$inst findITerm RESET_B] getNet] $inst]
  }
  dict set enable_nets [[[$inst findITerm SCE] getNet] getName] [list [[$inst findITerm SCE] getNet] $inst]
}

# Pins
# The spare gates and their tie nets are dont_touch. The mark is lifted for
# the edit and set again on every cell and net that had it.
set kept_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept_cells $inst
    $inst setDoNotTouch 0
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets $net
    $net setDoNotTouch 0
  }
}
foreach name $lp_eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "edit: net $name exists already"
  }
  odb::dbNet_create $block $name
}
# A connection without a net leaves the pin open.
foreach entry $lp_eco_connections {
  lassign $entry name mterm net_name
  set inst [$block findInst $name]
  set iterm [$inst findITerm $mterm]
  if {$net_name eq ""} {
    $iterm disconnect
    continue
  }
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "edit: no pin $name/$mterm or net $net_name"
  }
  move_pin $iterm $net
}

# Pointer registers
# Each takes the reference's register name, the nearest clock leaf of the
# arbiter in the window with room under the fanout limit, the nearest
# arbiter reset and scan enable nets with room, and a place in the chain
# just ahead of the nearest arbiter scan flop.
proc nearest_net {candidates here label} {
  set best ""
  set best_distance 0
  dict for {name entry} $candidates {
    set net [lindex $entry 0]
    if {[sinks $net] >= $::max_fanout} {
      continue
    }
    set d ""
    foreach iterm [$net getITerms] {
      set e [distance $here [centre [$iterm getInst]]]
      if {$d eq "" || $e < $d} {
        set d $e
      }
    }
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "edit: no $label net with room"
  }
  return $best
}

# A leaf behind a clock gate runs only with its enable, so it is no home
# for the pointer, whatever its arrival.
proc behind_gate {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match *lgcp* $master]} {
      return 1
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net $input
  }
}
set in_window [dict create]
dict for {name entry} $clock_leaves {
  lassign $entry net arrival inst
  if {abs($arrival - $loop_arrival) <= $clock_window && ![behind_gate $net]} {
    dict set in_window $name [list $net $inst $arrival]
  }
}
puts "clock leaves of the arbiter: [dict size $clock_leaves], [dict size $in_window] free of clock gates and in the window"
set renamed [dict create]
set taken {}
foreach entry $lp_eco_flops {
  lassign $entry spare register
  set inst [$block findInst $spare]
  set here [centre $inst]
  $inst rename $register
  dict set renamed $spare $register

  set clock [nearest_net $in_window $here "clock leaf"]
  move_pin [$inst findITerm CLK] $clock
  set arrival [lindex [dict get $in_window [$clock getName]] 2]
  set reset [nearest_net $reset_nets $here "reset"]
  move_pin [$inst findITerm RESET_B] $reset
  set enable [nearest_net $enable_nets $here "scan enable"]
  move_pin [$inst findITerm SCE] $enable

  set next ""
  set next_distance 0
  foreach other $arbiter_flops {
    if {[lsearch -exact $taken $other] >= 0} {
      continue
    }
    set d [distance $here [centre $other]]
    if {$next eq "" || $d < $next_distance} {
      set next $other
      set next_distance $d
    }
  }
  lappend taken $next
  set shift_in [[$next findITerm SCD] getNet]
  move_pin [$next findITerm SCD] [[$inst findITerm Q] getNet]
  move_pin [$inst findITerm SCD] $shift_in
  puts [format "pointer %s (was %s): clock %s (%d sinks, %.3f ns), reset %s (%d), scan enable %s (%d), shifts from %s into %s" \
    $register $spare [$clock getName] [sinks $clock] $arrival [$reset getName] [sinks $reset] \
    [$enable getName] [sinks $enable] [$shift_in getName] [$next getName]]
}

foreach inst $kept_cells {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
puts "dont_touch set again on [llength $kept_cells] cells and [llength $kept_nets] nets"

# No cell was added, moved, resized or removed
set cells_after [cell_places $block]
if {[dict size $cells_after] != [dict size $cells_before]} {
  error "edit: the cell count changed"
}
dict for {inst place} $cells_before {
  if {![dict exists $cells_after $inst] || [dict get $cells_after $inst] ne $place} {
    error "edit: [$inst getName] changed its master or place"
  }
}

# Every input of a cell of the edit is on a net.
foreach entry $lp_eco_cells {
  set name [lindex $entry 0]
  if {[dict exists $renamed $name]} {
    set name [dict get $renamed $name]
  }
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
      error "edit: [$inst getName]/[[$iterm getMTerm] getName] floats"
    }
  }
}

# Touched nets
# Every net whose pins changed loses its wires. Each is held to the fanout
# limit, since no buffer can split it.
# Nets left with no pin, the outputs of the old cone's inverters that now
# drive new nets, are removed.
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    puts "edit: net [$net getName] is left without pins and removed"
    odb::dbNet_destroy $net
  }
}
set nets_after [net_pins $block]
set touched {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend touched $name
  }
}

set over {}
set wires 0
set fanout [open $eco_results/touched_fanout.txt w]
foreach name [lsort $touched] {
  set net [$block findNet $name]
  set before 0
  if {[dict exists $nets_before $name]} {
    set before [llength [dict get $nets_before $name]]
  }
  puts $fanout [format "%-44s %3d pins before, %3d after, %2d sinks" $name $before \
    [llength [dict get $nets_after $name]] [sinks $net]]
  if {[sinks $net] > $max_fanout} {
    lappend over $name
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
close $fanout
if {[llength $over]} {
  error "edit: nets over the fanout limit: $over"
}
set list [open $eco_results/touched_nets.txt w]
puts $list [join [lsort $touched] "\n"]
close $list
puts "edit: [llength $lp_eco_connections] connections, [dict size $renamed] spare flops renamed,\
  [llength $touched] touched nets, $wires wires removed"

write_db $eco_results/edit.odb
write_def $eco_results/edit.def
write_verilog $eco_results/edit.v
