# Hold ECO on the routed database
# The routed layout misses the flow's own hold margin at a few SRAM address
# and data pins at the fast corner, and the base revision's setup a sign-off
# margin (below). This stage pads those paths on the
# extracted wires: the fillers come out, hold repair adds delay cells in
# their room, only new and resized cells move, the touched nets lose their
# wires, and the router finishes them around the rest.
source flow/settings.tcl
source flow/settings_route.tcl
read_db $results/route.odb
source flow/libraries.tcl
source flow/timing.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $upper_clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

proc report_slack {label} {
  foreach corner $::corners {
    puts "$label, $corner:"
    report_checks -scenes $corner -path_delay min -format end -group_path_count 5
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
}

# Connectivity and placement of every cell before the edit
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

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_slack "before the ECO"

remove_fillers
set nets_before [net_pins $block]
set cells_before [cell_places $block]

# Setup repair
# Sign-off's extraction read the base revision's shower unit paths 0.31 ns
# worse than this stage (u_shower.s2_old_crossing into occupancy, -0.106 ns
# against +0.20 ns on R7). Where the Makefile gives a margin, paths under it
# are repaired first, as the derivative's closing stage does with its own.
global_route -start_incremental
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
}

# Hold repair
# The cells in place stay locked while the new ones are legalized.
repair_timing -hold -hold_margin $hold_margin -verbose
set status [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    dict set status $name [$inst getPlacementStatus]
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

# Touched nets
# A net whose pins changed, or that reaches a cell that was resized or
# moved, loses its wires and is routed again.
set nets_after [net_pins $block]
set cells_after [cell_places $block]
set changed_cells {}
dict for {name place} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} {
    lappend changed_cells $name
  }
}
set touched [dict create]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name $changed_cells {
  foreach iterm [[$block findInst $name] getITerms] {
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
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: [llength $changed_cells] new or changed cells, [dict size $touched] touched nets, $destroyed wires removed"
global_route -end_incremental

# Detailed routing of the touched nets
detailed_route -output_drc $results/eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
check_antennas

# Reports
report_design_area
foreach corner $corners {
  puts "after the ECO, $corner:"
  report_clock_latency -scenes $corner
  report_checks -scenes $corner -path_delay max -format end -group_path_count 5
}
report_slack "after the ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20

write_db $results/eco.odb
write_def $results/eco.def
write_verilog $results/eco.v

# Result
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "unrouted nets: $unrouted"
if {$unrouted > 0} {
  error "the ECO left $unrouted nets without wires"
}
set report [open $results/eco_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "router markers: $markers"
if {$markers > 0} {
  error "the ECO's detailed route left $markers markers"
}
