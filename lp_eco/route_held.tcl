# Held wiring for the routing of the touched nets
# Every net that the edit leaves alone becomes special, with its routed
# shapes as special wires, so that the router can neither move nor reroute
# it. The router moves regular neighbours whatever their wire type, fixed
# or not. Only the touched nets stay regular and unrouted.
source flow/settings.tcl
source lp_eco/route_checks.tcl
set eco_results $::env(ECO_RESULTS)
read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
  read_lef $sram_views/lef/$cell.lef
}
read_def $eco_results/edit.def
set block [ord::get_db_block]

# Touched nets
set touched [dict create]
foreach name [read_touched $block $eco_results/touched_nets.txt] {
  dict set touched $name 1
}
puts "touched nets: [dict size $touched]"

# Shapes for special wiring
# A special wire is written as a path whose width is one side of the
# shape, so a shape odd in both sides (a pin stub at the die's edge, say)
# can't be written. Such a shape goes in as two overlapping halves with one
# even side each, which cover it exactly.
proc even_boxes {x0 y0 x1 y1} {
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  if {$width % 2 == 0 || $height % 2 == 0} {
    return [list [list $x0 $y0 $x1 $y1]]
  }
  if {$width >= 3} {
    return [list [list $x0 $y0 [expr {$x1 - 1}] $y1] [list [expr {$x0 + 1}] $y0 $x1 $y1]]
  }
  if {$height >= 3} {
    return [list [list $x0 $y0 $x1 [expr {$y1 - 1}]] [list $x0 [expr {$y0 + 1}] $x1 $y1]]
  }
  error "shape ($x0 $y0) ($x1 $y1) is too small to hold as special wiring"
}

# Held nets as special wiring
# A shape keeps its exact rectangle, extensions and patches included, and
# a via keeps its origin.
set held 0
set held_shapes 0
set held_unrouted {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $touched $name]} {
    if {[$net getWire] ne "NULL"} {
      error "touched net $name still has wires"
    }
    continue
  }
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend held_unrouted $name
    }
  } else {
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        foreach box [even_boxes [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
          odb::dbSBox_create $special [$shape getTechLayer] {*}$box NONE
        }
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  # A special net's DEF lists only the pins marked special.
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  foreach bterm [$net getBTerms] {
    $bterm setSpecial
  }
  $net setSpecial
  incr held
}
puts "held nets: $held, $held_shapes shapes"
if {[llength $held_unrouted]} {
  error "held nets without wires: [llength $held_unrouted], first [lindex $held_unrouted 0]"
}

# Shape sums
# The router's session reads this DEF back and must find the same special
# shapes, layer by layer, or the held wiring was not written as it stands.
set report [open $eco_results/held_sums.txt w]
dict for {key value} [special_sums $block] {
  puts $report "$key $value"
}
close $report

write_def $eco_results/held.def
