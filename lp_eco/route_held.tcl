# Held wiring for the routing of the touched nets
# Every net that the edit leaves alone becomes special, with its routed
# shapes as special wires, so that the router can neither move nor reroute
# it. The router moves regular neighbours whatever their wire type, fixed
# or not. A touched net that only gains pins keeps the derivative's wiring as special
# wiring too, and its new pins are joined to it in the routing session.
# The other touched nets stay regular and unrouted.
source flow/settings.tcl
source lp_eco/route_checks.tcl
set eco_results $::env(ECO_RESULTS)
read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
  read_lef $sram_views/lef/$cell.lef
}
read_def $eco_results/kept.def
set block [ord::get_db_block]

# Touched nets
set touched [dict create]
foreach name [read_touched $block $eco_results/touched_nets.txt] {
  dict set touched $name 1
}
set kept [read_kept $block $eco_results/kept_nets.txt]
dict for {name pins} $kept {
  dict unset touched $name
}
puts "touched nets: [expr {[dict size $touched] + [dict size $kept]}], [dict size $kept] of them kept"

# Pins to be routed
# A Metal1 pin is shut in when held Metal2 of another net, bloated by the
# spacing and half a Via1 pad, covers the whole centre line of each of its
# shapes. The router then finds no way in and stops, so the nets that
# shut it are routed anew as well. The derivative left the spares' outputs open, and
# its wires cross them.
set metal2 [[ord::get_db_tech] findLayer Metal2]
set access_bloat [expr {[$metal2 getSpacing] + 100}]
set access_tile 5000
set access_pins [dict create]
set access_tiles [dict create]
proc add_access_pin {iterm} {
  upvar 1 access_pins pins access_tiles tiles access_tile tile access_bloat bloat
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set lines {}
  foreach box [pin_boxes_of $iterm] {
    lassign $box layer x0 y0 x1 y1
    if {$layer ne "Metal1"} {
      return
    }
    if {$y1 - $y0 >= $x1 - $x0} {
      set x [expr {($x0 + $x1) / 2}]
      lappend lines [list v $x $y0 $y1]
    } else {
      set y [expr {($y0 + $y1) / 2}]
      lappend lines [list h $y $x0 $x1]
    }
    for {set i [expr {($x0 - $bloat) / $tile}]} {$i <= ($x1 + $bloat) / $tile} {incr i} {
      for {set j [expr {($y0 - $bloat) / $tile}]} {$j <= ($y1 + $bloat) / $tile} {incr j} {
        dict lappend tiles "$i $j" $name
      }
    }
  }
  dict set pins $name [list [[$iterm getNet] getName] $lines {}]
}
foreach name [dict keys $touched] {
  foreach iterm [[$block findNet $name] getITerms] {
    add_access_pin $iterm
  }
}
dict for {name pins} $kept {
  foreach pin $pins {
    add_access_pin [$block findITerm $pin]
  }
}

# Metal2 of a held shape against the pins near it
proc check_access {net_name x0 y0 x1 y1} {
  upvar 1 access_pins pins access_tiles tiles access_tile tile access_bloat bloat
  set seen {}
  for {set i [expr {$x0 / $tile}]} {$i <= $x1 / $tile} {incr i} {
    for {set j [expr {$y0 / $tile}]} {$j <= $y1 / $tile} {incr j} {
      if {![dict exists $tiles "$i $j"]} {
        continue
      }
      foreach pin [dict get $tiles "$i $j"] {
        if {[lsearch -exact $seen $pin] >= 0} {
          continue
        }
        lappend seen $pin
        lassign [dict get $pins $pin] pin_net lines covers
        if {$pin_net eq $net_name} {
          continue
        }
        set index 0
        foreach line $lines {
          lassign $line direction at low high
          if {$direction eq "v" && $x0 - $bloat < $at && $at < $x1 + $bloat && $y0 - $bloat < $high && $low < $y1 + $bloat} {
            lappend covers [list $index [expr {max($low, $y0 - $bloat)}] [expr {min($high, $y1 + $bloat)}] $net_name]
          } elseif {$direction eq "h" && $y0 - $bloat < $at && $at < $y1 + $bloat && $x0 - $bloat < $high && $low < $x1 + $bloat} {
            lappend covers [list $index [expr {max($low, $x0 - $bloat)}] [expr {min($high, $x1 + $bloat)}] $net_name]
          }
          incr index
        }
        dict set pins $pin [list $pin_net $lines $covers]
      }
    }
  }
}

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
set via_metal2 [dict create]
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
        set dx [expr {[$shape xMin] - [$box xMin]}]
        set dy [expr {[$shape yMin] - [$box yMin]}]
        odb::dbSBox_create $special $via $dx $dy NONE
        if {![dict exists $via_metal2 $via]} {
          set boxes {}
          foreach via_box [$via getBoxes] {
            if {[$via_box getTechLayer] eq $metal2} {
              lappend boxes [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
            }
          }
          dict set via_metal2 $via $boxes
        }
        foreach via_box [dict get $via_metal2 $via] {
          lassign $via_box u0 v0 u1 v1
          check_access $name [expr {$u0 + $dx}] [expr {$v0 + $dy}] [expr {$u1 + $dx}] [expr {$v1 + $dy}]
        }
      } else {
        foreach box [even_boxes [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
          odb::dbSBox_create $special [$shape getTechLayer] {*}$box NONE
        }
        if {[$shape getTechLayer] eq $metal2} {
          check_access $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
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

# Pins shut in, and the nets that shut them
set access_nets {}
set report [open $eco_results/access_nets.txt w]
dict for {pin entry} $access_pins {
  lassign $entry pin_net lines covers
  set shut 1
  set nets {}
  set index 0
  foreach line $lines {
    lassign $line direction at low high
    set reach $low
    foreach cover [lsort -integer -index 1 [lsearch -all -inline -index 0 $covers $index]] {
      lassign $cover - from to net_name
      if {$from > $reach} {
        break
      }
      set reach [expr {max($reach, $to)}]
      if {[lsearch -exact $nets $net_name] < 0} {
        lappend nets $net_name
      }
    }
    if {$reach < $high} {
      set shut 0
    }
    incr index
  }
  if {!$shut} {
    continue
  }
  puts "shut in: $pin of $pin_net by [join $nets {, }]"
  foreach net_name $nets {
    if {[lsearch -exact $access_nets $net_name] < 0} {
      lappend access_nets $net_name
      puts $report [join [list $net_name $pin] " "]
    }
  }
}
close $report

# Nets that shut a pin in are routed anew, so their held wiring goes.
foreach name $access_nets {
  set net [$block findNet $name]
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  foreach iterm [$net getITerms] {
    $iterm clearSpecial
  }
  foreach bterm [$net getBTerms] {
    $bterm clearSpecial
  }
  $net clearSpecial
  if {[dict exists $kept $name]} {
    dict unset kept $name
  }
  incr held -1
}
puts "nets routed anew for a way into a pin: [llength $access_nets]"
set report [open $eco_results/held_kept.txt w]
dict for {name pins} $kept {
  set words [list $name]
  foreach pin $pins {
    set cut [string last / $pin]
    lappend words [string range $pin 0 [expr {$cut - 1}]] [string range $pin [expr {$cut + 1}] end]
  }
  puts $report [join $words " "]
}
close $report

# Shape sums
# The router's session reads this DEF back and must find the same special
# shapes, layer by layer, or the held wiring was not written as it stands.
set report [open $eco_results/held_sums.txt w]
dict for {key value} [special_sums $block] {
  puts $report "$key $value"
}
close $report

write_def $eco_results/held.def
