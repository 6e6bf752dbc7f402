# Checks of the held routing and the final layout

proc read_touched {block file} {
  set names {}
  set list [open $file]
  foreach name [split [read $list] "\n"] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    if {[$block findNet $name] eq "NULL"} {
      error "touched net $name is not in the design"
    }
    lappend names $name
  }
  close $list
  if {![llength $names]} {
    error "no touched nets in $file"
  }
  return $names
}

# Kept nets by name, each with its new pins as INSTANCE/PIN
proc read_kept {block file} {
  set kept [dict create]
  set list [open $file]
  foreach line [split [read $list] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    set words [lsearch -all -inline -not -exact [split [string trim $line] " "] ""]
    set name [lindex $words 0]
    if {[$block findNet $name] eq "NULL"} {
      error "kept net $name is not in the design"
    }
    set pins {}
    foreach {inst term} [lrange $words 1 end] {
      set iterm [$block findITerm "$inst/$term"]
      if {$iterm eq "NULL" || [[$iterm getNet] getName] ne $name} {
        error "new pin $inst/$term of kept net $name is not on it"
      }
      lappend pins "$inst/$term"
    }
    dict set kept $name $pins
  }
  close $list
  return $kept
}

# Master, place and orientation of every cell
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

# Metal shapes of a net's wire, vias as their metal boxes
proc wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  $walker begin $wire
  set group 0
  while {[$walker next $shape]} {
    incr group
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin_box [$via getBBox]
      set dx [expr {[$shape xMin] - [$origin_box xMin]}]
      set dy [expr {[$shape yMin] - [$origin_box yMin]}]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        lappend boxes [list [$layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] w$group]
      }
    } else {
      lappend boxes [list [[$shape getTechLayer] getName] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] w$group]
    }
  }
  return $boxes
}

# Metal of a regular net's special wiring, as a branch holds what it was lent
proc lent_boxes {net} {
  set boxes {}
  set group 0
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      incr group
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set origin_box [$via getBBox]
        set dx [expr {[$box xMin] - [$origin_box xMin]}]
        set dy [expr {[$box yMin] - [$origin_box yMin]}]
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            lappend boxes [list [$layer getName] [expr {[$via_box xMin] + $dx}] [expr {[$via_box yMin] + $dy}] \
              [expr {[$via_box xMax] + $dx}] [expr {[$via_box yMax] + $dy}] s$group]
          }
        }
      } else {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] s$group]
      }
    }
  }
  return $boxes
}

# Pin shapes of a cell's pin, in the die's coordinates
proc pin_boxes_of {iterm} {
  set boxes {}
  set inst [$iterm getInst]
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  set transform [$inst getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $transform apply $rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $pin]
    }
  }
  return $boxes
}

# Pin shapes of a net, in the die's coordinates
proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes {*}[pin_boxes_of $iterm]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          "PIN [$bterm getName]"]
      }
    }
  }
  return $boxes
}

proc root_of {parent_name key} {
  upvar 1 $parent_name parent
  while {[dict get $parent $key] ne $key} {
    set key [dict get $parent $key]
  }
  return $key
}

# Pins that the net's metal does not join to its first pin
# Shapes on one layer that touch or overlap are joined, and the metal boxes
# of one via are joined through its cut.
proc net_opens {net} {
  set boxes [concat [pin_boxes $net] [wire_boxes $net]]
  if {![$net isSpecial]} {
    lappend boxes {*}[lent_boxes $net]
  }
  set parent [dict create]
  foreach box $boxes {
    dict set parent [lindex $box 5] [lindex $box 5]
  }
  set by_layer [dict create]
  foreach box $boxes {
    dict lappend by_layer [lindex $box 0] $box
  }
  dict for {layer list} $by_layer {
    set list [lsort -integer -index 1 $list]
    set count [llength $list]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $list $i] - x0 y0 x1 y1 first
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $list $j] - u0 v0 u1 v1 second
        if {$u0 > $x1} {
          break
        }
        if {$v0 <= $y1 && $y0 <= $v1} {
          set a [root_of parent $first]
          set b [root_of parent $second]
          if {$a ne $b} {
            dict set parent $a $b
          }
        }
      }
    }
  }
  set pins {}
  foreach box $boxes {
    if {![string match {[ws][0-9]*} [lindex $box 5]] && [lsearch -exact $pins [lindex $box 5]] < 0} {
      lappend pins [lindex $box 5]
    }
  }
  set root [root_of parent [lindex $pins 0]]
  set opens {}
  foreach pin [lrange $pins 1 end] {
    if {[root_of parent $pin] ne $root} {
      lappend opens $pin
    }
  }
  return $opens
}

# Routing layers of a net's wire, with the places of its shapes above a layer
proc wire_layers {net top_layer} {
  set tech [ord::get_db_tech]
  set micron [expr {double([[$net getBlock] getDbUnitsPerMicron])}]
  set top [[$tech findLayer $top_layer] getRoutingLevel]
  set layers {}
  set above {}
  foreach box [wire_boxes $net] {
    set layer [lindex $box 0]
    if {[lsearch -exact $layers $layer] < 0} {
      lappend layers $layer
    }
    if {[[$tech findLayer $layer] getRoutingLevel] > $top} {
      lappend above [format "%s (%.2f %.2f) (%.2f %.2f)" $layer \
        [expr {[lindex $box 1] / $micron}] [expr {[lindex $box 2] / $micron}] \
        [expr {[lindex $box 3] / $micron}] [expr {[lindex $box 4] / $micron}]]
    }
  }
  return [list [lsort $layers] $above]
}

# Count and coordinate sum of the special shapes, layer by layer and via by via
proc special_sums {block} {
  set sums [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          set key [expr {$via eq "NULL" ? [[$box getBlockVia] getName] : [$via getName]}]
        } else {
          set key [[$box getTechLayer] getName]
        }
        dict incr sums "$key count"
        dict incr sums "$key sum" [expr {[$box xMin] + 3 * [$box yMin] + 5 * [$box xMax] + 7 * [$box yMax]}]
      }
    }
  }
  return $sums
}
