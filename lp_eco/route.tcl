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
set kept [read_kept $block $eco_results/held_kept.txt]
set access {}
set report [open $eco_results/access_nets.txt]
foreach line [split [string trim [read $report]] "\n"] {
  if {$line ne ""} {
    lappend access [lindex [split $line " "] 0]
  }
}
close $report
set routed {}
foreach name [concat $touched $access] {
  if {![dict exists $kept $name] && [lsearch -exact $routed $name] < 0} {
    lappend routed $name
  }
}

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
  if {![$net isSpecial] && [lsearch -exact $routed [$net getName]] < 0} {
    lappend regular [$net getName]
  }
}
if {[llength $regular]} {
  error "regular nets that are not touched: [llength $regular], first [lindex $regular 0]"
}
set cells_before [cell_places $block]

# Branches of the kept nets
# Each new pin joins the old pin of its net that lies nearest. The held
# wiring at that pin on Metal1 to Metal3 (its via stack, and whatever it
# joins on those layers) is taken off the kept net with the vias that stand
# on it, and one of its Metal2 or Metal3 shapes, the one nearest the new
# pin, becomes the only pin shape of a branch net that holds the new pins.
# The router then routes only the new wire, to that shape. The kept net's
# wiring in the final DEF is the derivative's, so what is taken off here is only
# missing in this session.
# The router refuses the two plainer ways. Held shapes lent to the branch
# as its own special wiring shut the old pin in, and the derivative's wiring
# left regular is moved on Metal4 and Metal5 and tapped with new Via3.
# A joint with two shapes is two pieces that must each be wired, and one
# that touches a held shape of the kept net is a short, so the joint is
# one shape and the vias on the lent metal go with it.
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc boxes_touch {first second} {
  lassign $first layer x0 y0 x1 y1
  lassign $second other u0 v0 u1 v1
  return [expr {$layer eq $other && $u0 <= $x1 && $x0 <= $u1 && $v0 <= $y1 && $y0 <= $v1}]
}

proc lend_wiring {net branch pin joint_x joint_y} {
  set lower {Metal1 Metal2 Metal3 Via1 Via2}
  set items {}
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set origin_box [$via getBBox]
        set dx [expr {[$box xMin] - [$origin_box xMin]}]
        set dy [expr {[$box yMin] - [$origin_box yMin]}]
        set metal {}
        set low 1
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {[lsearch -exact $lower [$layer getName]] < 0} {
            set low 0
          }
          if {[$layer getType] eq "ROUTING"} {
            lappend metal [list [$layer getName] [expr {[$via_box xMin] + $dx}] [expr {[$via_box yMin] + $dy}] \
              [expr {[$via_box xMax] + $dx}] [expr {[$via_box yMax] + $dy}]]
          }
        }
        lappend items [list via $via [list $dx $dy] $metal $low]
      } else {
        set layer [$box getTechLayer]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend items [list wire $layer $rect [list [concat [$layer getName] $rect]] \
          [expr {[lsearch -exact $lower [$layer getName]] >= 0}]]
      }
    }
  }

  # Held shapes joined to the pin on the lower layers, and the vias on them
  set reach {}
  foreach box [pin_boxes_of $pin] {
    lappend reach [lrange $box 0 4]
  }
  set lent [dict create]
  set grown 1
  while {$grown} {
    set grown 0
    set index 0
    foreach item $items {
      if {[lindex $item 4] && ![dict exists $lent $index]} {
        foreach box [lindex $item 3] {
          foreach other $reach {
            if {[boxes_touch $box $other]} {
              dict set lent $index 1
              break
            }
          }
          if {[dict exists $lent $index]} {
            lappend reach {*}[lindex $item 3]
            set grown 1
            break
          }
        }
      }
      incr index
    }
  }
  set index 0
  foreach item $items {
    if {[lindex $item 0] eq "via" && ![dict exists $lent $index]} {
      foreach box [lindex $item 3] {
        foreach other $reach {
          if {[boxes_touch $box $other]} {
            dict set lent $index 1
          }
        }
      }
    }
    incr index
  }

  # Joint
  set joint {}
  dict for {index -} $lent {
    foreach box [lindex $items $index 3] {
      lassign $box layer x0 y0 x1 y1
      if {$layer in {Metal2 Metal3}} {
        set distance [expr {max(0, $x0 - $joint_x, $joint_x - $x1) + max(0, $y0 - $joint_y, $joint_y - $y1)}]
        if {$joint eq {} || $distance < [lindex $joint 0]} {
          set joint [list $distance $box]
        }
      }
    }
  }
  if {$joint eq {}} {
    error "kept net [$net getName] has no held Metal2 or Metal3 at [[$pin getInst] getName]"
  }

  # Pin shapes of the joint
  # The via pads and wires that were taken off with the joint and touch it on
  # its layer stay in the final DEF, so they join the joint as further shapes
  # of its one pin. Left out, they are seen neither as pin nor as blockage,
  # and a branch can land a same-net notch against them.
  set joint_layer [lindex $joint 1 0]
  set pin_shapes [list [lindex $joint 1]]
  set grown 1
  while {$grown} {
    set grown 0
    dict for {index -} $lent {
      foreach box [lindex $items $index 3] {
        if {[lindex $box 0] ne $joint_layer || [lsearch -exact $pin_shapes $box] >= 0} {
          continue
        }
        foreach other $pin_shapes {
          if {[boxes_touch $box $other]} {
            lappend pin_shapes $box
            set grown 1
            break
          }
        }
      }
    }
  }

  # The rest of what is taken off is blocked up to Metal3, so that no net,
  # the branch included, is routed through metal that the final DEF holds.
  # Above Metal3 nothing is routed, and a blockage there would meet the kept
  # net's own wire.
  set tech [ord::get_db_tech]
  set blocked 0
  dict for {index -} $lent {
    lassign [lindex $items $index] kind object place metal
    set boxes $metal
    if {$kind eq "via"} {
      lassign $place dx dy
      set boxes {}
      foreach via_box [$object getBoxes] {
        lappend boxes [list [[$via_box getTechLayer] getName] [expr {[$via_box xMin] + $dx}] \
          [expr {[$via_box yMin] + $dy}] [expr {[$via_box xMax] + $dx}] [expr {[$via_box yMax] + $dy}]]
      }
    }
    foreach box $boxes {
      if {[lindex $box 0] ni {Metal1 Via1 Metal2 Via2 Metal3} || [lsearch -exact $pin_shapes $box] >= 0} {
        continue
      }
      lassign $box layer x0 y0 x1 y1
      odb::dbObstruction_create [$net getBlock] [$tech findLayer $layer] $x0 $y0 $x1 $y1
      incr blocked
    }
  }

  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  # A lent via that reaches Metal4 leaves its upper pad on the kept net, or
  # the Metal4 that it stands under falls below the minimum area here.
  set kept_wire [odb::dbSWire_create $net ROUTED]
  set index 0
  foreach item $items {
    lassign $item kind object place metal low
    if {![dict exists $lent $index]} {
      odb::dbSBox_create $kept_wire $object {*}$place NONE
    } elseif {$kind eq "via" && !$low} {
      foreach box $metal {
        lassign $box layer x0 y0 x1 y1
        if {$layer ni {Metal1 Metal2 Metal3}} {
          odb::dbSBox_create $kept_wire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
        }
      }
    }
    incr index
  }
  set bterm [odb::dbBTerm_create $branch "[$branch getName]_joint"]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  foreach box $pin_shapes {
    lassign $box layer x0 y0 x1 y1
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
  lassign [lindex $joint 1] layer x0 y0 x1 y1
  puts "joint: [$branch getName] $layer ($x0 $y0) ($x1 $y1), [llength $pin_shapes] pin shapes"
  $bpin setPlacementStatus FIRM
  return [list [dict size $lent] [lindex $joint 1]]
}

set branch_count 0
set branch_pins [dict create]
set report [open $eco_results/branches.txt w]
dict for {name new_pins} $kept {
  set net [$block findNet $name]
  set old_pins {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[lsearch -exact $new_pins $pin] < 0} {
      lappend old_pins $iterm
    }
  }
  set groups [dict create]
  foreach pin $new_pins {
    set iterm [$block findITerm $pin]
    lassign [box_centre [$iterm getBBox]] x y
    set nearest {}
    foreach old $old_pins {
      lassign [box_centre [$old getBBox]] u v
      set distance [expr {abs($u - $x) + abs($v - $y)}]
      if {$nearest eq {} || $distance < [lindex $nearest 1]} {
        set nearest [list $old $distance]
      }
    }
    if {$nearest eq {}} {
      error "kept net $name has no old pin to join"
    }
    dict lappend groups [lindex $nearest 0] $iterm
  }
  # An old pin whose Metal1 to Metal3 an earlier branch of the same net has
  # already taken off has nothing left to join. Its new pins then join the
  # nearest earlier branch, whose joint holds that wiring.
  set net_branches {}
  dict for {old iterms} $groups {
    set branch [odb::dbNet_create $block "lp_eco_branch_[expr {$branch_count + 1}]"]
    $branch setSigType [$net getSigType]
    lassign [box_centre [[lindex $iterms 0] getBBox]] x y
    if {[catch {lend_wiring $net $branch $old $x $y} result]} {
      odb::dbNet_destroy $branch
      if {![string match "*has no held Metal2 or Metal3*" $result] || ![llength $net_branches]} {
        error $result
      }
      set nearest {}
      foreach entry $net_branches {
        lassign $entry earlier box
        lassign $box - x0 y0 x1 y1
        set distance [expr {abs(($x0 + $x1) / 2 - $x) + abs(($y0 + $y1) / 2 - $y)}]
        if {$nearest eq {} || $distance < [lindex $nearest 1]} {
          set nearest [list $earlier $distance]
        }
      }
      set branch [lindex $nearest 0]
      set lent 0
    } else {
      incr branch_count
      lassign $result lent joint
      lappend net_branches [list $branch $joint]
      dict set branch_pins [$branch getName] [list $name "[[$old getInst] getName]/[[$old getMTerm] getName]"]
      lappend routed [$branch getName]
    }
    set pins {}
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
      $iterm clearSpecial
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict lappend branch_pins [$branch getName] {*}$pins
    puts "branch: [$branch getName] of $name at [lindex [dict get $branch_pins [$branch getName]] 1] to [join $pins {, }], $lent held shapes taken off"
  }
}
dict for {branch_name entry} $branch_pins {
  puts $report [join [concat [list $branch_name] $entry] " "]
}
close $report
puts "branches of kept nets: $branch_count"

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
foreach name $routed {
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
puts "touched nets: [llength $touched], [dict size $kept] kept, [llength $access] routed anew for access, $branch_count branches"
puts "routed nets: [llength $routed], open pins $opens, shapes above $eco_aim_layer $above"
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
