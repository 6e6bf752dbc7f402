# Routing of the touched nets alone, on the held wiring
# The session reads the held DEF with the derivative's LEFs, tracks and
# global-route adjustment. The touched nets are routed on Metal2 and Metal3,
# with Metal1 only for the way into pins, so that every mask above Metal3
# stays as taped out.
source flow/settings.tcl
source flow/settings_route.tcl
source lp_eco/route_checks.tcl
set eco_results $::env(ECO_RESULTS)
read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
  read_lef $sram_views/lef/$cell.lef
}
read_def $eco_results/held.def
source flow/libraries.tcl
source flow/timing.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]
set touched [read_touched $block $eco_results/touched_nets.txt]

# Held wiring as written
set sums [special_sums $block]
set written [dict create]
set report [open $eco_results/held_sums.txt]
foreach line [split [string trim [read $report]] "\n"] {
  dict set written [lrange $line 0 end-1] [lindex $line end]
}
close $report
if {[lsort -stride 2 $written] ne [lsort -stride 2 $sums]} {
  error "the held wiring read back differs from the wiring that was written"
}
puts "held wiring read back: [expr {[dict size $sums] / 2}] layers and vias alike"

# Nets left to route
set regular {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [lsearch -exact $touched [$net getName]] < 0} {
    lappend regular [$net getName]
  }
}
if {[llength $regular]} {
  error "regular nets that are not touched: [llength $regular], first [lindex $regular 0]"
}
set cells_before [cell_places $block]

# Global routing
# Metal4 can be opened with ECO_TOP_LAYER for an antenna jumper. Every shape
# above Metal3 is then listed with its net and place.
set eco_bottom_layer Metal2
set eco_aim_layer Metal3
set eco_top_layer $eco_aim_layer
if {[info exists ::env(ECO_TOP_LAYER)]} {
  set eco_top_layer $::env(ECO_TOP_LAYER)
}
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
set start [clock milliseconds]
global_route -allow_congestion -congestion_report_file $eco_results/route_congestion.rpt -verbose
puts [format "global route: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# Congested edges in reach of the touched nets
set overflow 0
if {[file exists $eco_results/route_congestion.rpt]} {
  set report [open $eco_results/route_congestion.rpt]
  set text [read $report]
  close $report
  foreach line [split $text "\n"] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      set tracks [expr {int(floor($capacity / (1.0 - $route_layer_adjustment)))}]
      if {$usage > $tracks} {
        incr overflow [expr {$usage - $tracks}]
        puts "congested: $line"
      }
    }
  }
}
puts "global route: overflow $overflow tracks on $eco_bottom_layer to $eco_top_layer"
if {$overflow > 0} {
  error "the touched nets overflow $overflow tracks on $eco_bottom_layer to $eco_top_layer"
}

# Detailed routing
# Antennas are cured by wiring alone, since no diode or repeater can be
# placed on the held base layers.
set detail_options {}
if {[info exists ::env(ECO_DETAILED_ROUTE_OPTIONS)]} {
  set detail_options $::env(ECO_DETAILED_ROUTE_OPTIONS)
}
set start [clock milliseconds]
detailed_route -output_drc $eco_results/route_drc.rpt -top_routing_layer $eco_top_layer \
  -droute_time_limit $route_time_limit -verbose 1 {*}$detail_options
puts [format "detailed route: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
set antennas [check_antennas -report_file $eco_results/route_antennas.rpt]

# Results
set report [open $eco_results/route_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "router markers: $markers"
puts "antenna violations: $antennas"

set failures {}
set cells_after [cell_places $block]
if {$cells_after ne $cells_before} {
  set changed 0
  dict for {name place} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} {
      incr changed
    }
  }
  lappend failures "cells added, moved or changed by the routing: $changed"
}

set opens 0
set above 0
set beyond 0
foreach name $touched {
  set net [$block findNet $name]
  lassign [wire_layers $net $eco_aim_layer] layers places
  set open [net_opens $net]
  puts "touched: $name on [join $layers {, }][expr {[llength $open] ? ", open at [join $open {, }]" : ""}]"
  foreach place $places {
    puts "  above $eco_aim_layer: $name $place"
  }
  incr opens [llength $open]
  incr above [llength $places]
  incr beyond [llength [lindex [wire_layers $net $eco_top_layer] 1]]
}
puts "touched nets: [llength $touched], open pins $opens, shapes above $eco_aim_layer $above"
if {$markers > 0} {
  lappend failures "$markers router markers"
}
if {$antennas > 0} {
  lappend failures "$antennas antenna violations"
}
if {$opens > 0} {
  lappend failures "$opens pins of touched nets not joined"
}
if {$beyond > 0} {
  lappend failures "$beyond shapes of touched nets above $eco_top_layer"
}

# A failed route is written apart, for a look, so that make never takes it
# for the routed nets.
if {[llength $failures]} {
  write_def $eco_results/routed_failed.def
  error "held routing: [join $failures {; }]"
}
write_def $eco_results/routed.def
