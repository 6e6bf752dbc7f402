# Routing
source flow/settings.tcl
source flow/settings_route.tcl
read_db $results/cts.odb
source flow/libraries.tcl
source flow/timing.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $upper_clock_layers
set_dont_use $dont_use

# Global routing
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -allow_congestion -congestion_report_file $results/route_congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner $corners {
  puts "global route, $corner:"
  report_checks -scenes $corner -path_delay max -format end -group_path_count 3
  report_checks -scenes $corner -path_delay min -format end -group_path_count 3
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas

# Fill
# Fill cells alone, without decap cells, which break a Metal1 rule.
filler_placement $fill_cells
check_placement -verbose

# Overflow
# The congestion report counts usage against the adjusted capacity. An edge
# over that with tracks still free is left to the detailed router, and only
# usage beyond the tracks counts as overflow.
set overflow 0
if {[file exists $results/route_congestion.rpt]} {
  set report [open $results/route_congestion.rpt]
  foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $report]] {
    set tracks [expr {int(floor($capacity / (1.0 - $route_layer_adjustment)))}]
    incr overflow [expr {max(0, $usage - $tracks)}]
  }
  close $report
}
proc route_overflow {results adjustment} {
  set overflow 0
  if {[file exists $results/route_congestion.rpt]} {
    set report [open $results/route_congestion.rpt]
    foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $report]] {
      set tracks [expr {int(floor($capacity / (1.0 - $adjustment)))}]
      incr overflow [expr {max(0, $usage - $tracks)}]
    }
    close $report
  }
  return $overflow
}
proc setup_slack {} {
  with_output_to_variable slack_text { report_worst_slack -max -digits 4 }
  regexp {([-0-9.]+)\s*$} $slack_text -> slack
  return $slack
}
set setup_slack [setup_slack]
puts "global route: overflow $overflow tracks, worst setup slack $setup_slack ns"

# Repair at global route
# A net that global routing takes around crowded edges can leave placement's
# slew and setup behind: on one run a shower unit net reached a slew of
# 2.91 ns, setup read -0.37 ns and one track overflowed. Only then are slew,
# capacitance and setup repaired on the global routes' parasitics, and the
# changed nets routed again, since repair at this stage cost setup on runs
# that needed none.
if {$overflow > 0 || $setup_slack <= -0.1} {
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0.05
  detailed_placement
  global_route -end_incremental -congestion_report_file $results/route_congestion.rpt
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  filler_placement $fill_cells
  check_placement -verbose
  estimate_parasitics -global_routing
  set overflow [route_overflow $results $route_layer_adjustment]
  set setup_slack [setup_slack]
  puts "global route after repair: overflow $overflow tracks, worst setup slack $setup_slack ns"

  # The incremental route keeps the other nets' routes, and on one run it
  # left a track over where the first route had none, so every net is then
  # routed again.
  if {$overflow > 0} {
    global_route -allow_congestion -congestion_report_file $results/route_congestion.rpt -verbose
    estimate_parasitics -global_routing
    set overflow [route_overflow $results $route_layer_adjustment]
    set setup_slack [setup_slack]
    puts "global route again: overflow $overflow tracks, worst setup slack $setup_slack ns"
  }
  report_check_types -max_slew -max_capacitance -violators -max_count 10
}

# Detailed routing
# The detailed route is only worth its hour with no overflow and setup
# nearly met.
set routed [expr {$overflow == 0 && $setup_slack > -0.1}]
if {$routed} {
  detailed_route -output_drc $results/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  check_antennas
} else {
  puts "detailed routing left out"
}

# Reports
report_design_area
report_cell_usage
foreach corner $corners {
  puts "routed, $corner:"
  report_clock_latency -scenes $corner
  report_checks -scenes $corner -path_delay max -format end -group_path_count 5
  report_checks -scenes $corner -path_delay min -format end -group_path_count 5
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20

write_db $results/route.odb
write_def $results/route.def
write_verilog $results/route.v

# Result
# The database is written either way, for a look, but the stage fails when
# the detailed route was left out or left markers.
if {!$routed} {
  error "detailed routing left out: overflow $overflow tracks, setup slack $setup_slack ns"
}
set report [open $results/route_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "router markers: $markers"
if {$markers > 0} {
  error "the detailed route left $markers markers"
}
