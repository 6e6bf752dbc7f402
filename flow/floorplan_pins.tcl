# Floorplan of the base revision with its pins as frozen
# The pin placer follows the netlist, so every signal pin is put back where
# the released layout has it (lp/base_pins.txt, from R6c's routed DEF). The
# chip top then keeps its connections when the block is laid out anew.
source flow/floorplan.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pins [open lp/base_pins.txt]
set moved 0
foreach line [split [read $pins] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name layer x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "frozen pin $name is not a port of the block"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus PLACED
  incr moved
}
close $pins

set signal_ports 0
foreach bterm [$block getBTerms] {
  if {![[$bterm getNet] isSpecial]} {
    incr signal_ports
  }
}
puts "pins from the frozen pin table: $moved of $signal_ports signal ports"
if {$moved != $signal_ports} {
  error "the frozen pin table places $moved signal pins and the block has $signal_ports"
}

write_db $results/floorplan.odb
write_def $results/floorplan.def
