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
