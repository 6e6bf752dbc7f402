# Final layout of the metal-only change from the spliced DEF
source flow/settings.tcl
source lp_eco/route_checks.tcl
set eco_results $::env(ECO_RESULTS)
set layout [expr {[info exists ::env(ECO_LAYOUT)] ? $::env(ECO_LAYOUT) : "$eco_results/final.def"}]
read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
  read_lef $sram_views/lef/$cell.lef
}
read_def $layout
set block [ord::get_db_block]
set touched [read_touched $block $eco_results/touched_nets.txt]
set report [open $eco_results/access_nets.txt]
foreach line [split [string trim [read $report]] "\n"] {
  set name [lindex [split $line " "] 0]
  if {$name ne "" && [lsearch -exact $touched $name] < 0} {
    lappend touched $name
  }
}
close $report

# Connections
set failures {}
set opens 0
foreach name $touched {
  set open [net_opens [$block findNet $name]]
  if {[llength $open]} {
    puts "FAIL  $name: not joined at [join $open {, }]"
    incr opens [llength $open]
  }
}
puts "touched nets: [llength $touched], pins not joined: $opens"
if {$opens > 0} {
  lappend failures "$opens pins of touched nets not joined"
}

set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
puts "unrouted nets: [llength $unrouted]"
if {[llength $unrouted]} {
  lappend failures "[llength $unrouted] nets without wires, first [lindex $unrouted 0]"
}

# Design rules round the new wiring
# The router's own check with fixed pairs, in a box round each routed or
# kept net, so that every branch is checked against the derivative's wiring that it
# joins, same-net spacing included.
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set markers 0
file mkdir $eco_results/final_drc
set index 0
foreach name $touched {
  set boxes [wire_boxes [$block findNet $name]]
  if {![llength $boxes]} {
    continue
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 4}]]
  set file $eco_results/final_drc/[incr index].rpt
  drt::check_drc -output_file $file \
    -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  set report [open $file]
  set count [regexp -all {violation type} [read $report]]
  close $report
  if {$count > 0} {
    puts "FAIL  $name: $count markers in $file"
  }
  incr markers $count
}
puts "design rule markers round the routed nets: $markers"
if {$markers > 0} {
  lappend failures "$markers design rule markers"
}

# Antennas
set antennas [check_antennas -report_file $eco_results/final_antennas.rpt]
puts "antenna violations: $antennas"
if {$antennas > 0} {
  lappend failures "$antennas antenna violations"
}

if {[llength $failures]} {
  error "final layout: [join $failures {; }]"
}
write_db $eco_results/final.odb
write_verilog $eco_results/final.v
