# Spare cell islands of the derivative
source flow/settings.tcl
read_db $results/place.odb
source flow/libraries.tcl
source lp/spare_keepout.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Island contents
# Two scan flops of the design's own type and the smallest gate of each
# kind, in three rows. Each tie-low cell holds the inputs of the cells that
# follow it in its row, seven inputs each.
set flop_counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    dict incr flop_counts $master
  }
}
set spare_flop [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_counts] 0]
set island_rows [list \
  [list tie0 sg13g2_tielo flop0 $spare_flop nand0 sg13g2_nand2_1] \
  [list tie1 sg13g2_tielo flop1 $spare_flop nor0 sg13g2_nor2_1] \
  [list tie2 sg13g2_tielo nand1 sg13g2_nand2_1 nor1 sg13g2_nor2_1 mux sg13g2_mux2_1 \
    tie3 sg13g2_tielo inverter sg13g2_inv_1 aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1]]
set tie_fanout_limit 8

set island_width 0
set island_cells 0
set island_logic 0
set island_flops 0
foreach row $island_rows {
  set width 0
  foreach {suffix master} $row {
    incr width [[$db findMaster $master] getWidth]
    incr island_cells
    if {![string match tie* $suffix]} {
      incr island_logic
    }
    if {[string match flop* $suffix]} {
      incr island_flops
    }
  }
  set island_width [expr {max($island_width, $width)}]
}
set island_height [expr {[llength $island_rows] * $row_height}]
puts [format "spare island: %d cells, %s flops, %.2f by %.2f um" $island_cells $spare_flop \
  [expr {$island_width / double($micron)}] [expr {$island_height / double($micron)}]]

# Obstacles
# SRAMs with their halo and the pin edge blockages for every island, the
# arbiter's fence for all but its own group, and the keep-out for the grid.
set halo [expr {round($macro_halo * $micron)}]
set fixed_boxes {}
set south_top [$core yMin]
set buffers {}
set stores {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend fixed_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[regexp {^g_plane\\\[(\d+)\\\]\.u_plane\.u_(buffer|store)\.} [$inst getName] -> plane kind]} {
    set south_top [expr {max($south_top, [$box yMax])}]
    dict set ${kind}s $plane $box
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set fence [lindex [[$block findRegion arbiter] getBoundaries] 0]
set arbiter_group [$block findGroup arbiter]
set fence_box [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]
set keepout_boxes [lmap box $spare_keepout { lmap value $box { expr {round($value * $micron)} } }]

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 1
    }
  }
  return 0
}

# The free spot nearest a point, on the site grid, within a box
set search_radius 60.0
set search_step 10.0
proc find_spot {x y bounds obstacles} {
  global core site_width row_height island_width island_height micron search_radius search_step
  set steps [expr {int($search_radius / $search_step)}]
  set offsets {}
  for {set i -$steps} {$i <= $steps} {incr i} {
    for {set j -$steps} {$j <= $steps} {incr j} {
      lappend offsets [list [expr {$i * $i + $j * $j}] $i $j]
    }
  }
  lassign $bounds bx0 by0 bx1 by1
  foreach offset [lsort -integer -index 0 $offsets] {
    lassign $offset distance i j
    set left [expr {$x + round($i * $search_step * $micron) - $island_width / 2}]
    set bottom [expr {$y + round($j * $search_step * $micron) - $island_height / 2}]
    set left [expr {[$core xMin] + round(double($left - [$core xMin]) / $site_width) * $site_width}]
    set bottom [expr {[$core yMin] + round(double($bottom - [$core yMin]) / $row_height) * $row_height}]
    set box [list $left $bottom [expr {$left + $island_width}] [expr {$bottom + $island_height}]]
    if {$left < $bx0 || $bottom < $by0 || [lindex $box 2] > $bx1 || [lindex $box 3] > $by1} {
      continue
    }
    if {![overlaps $box $obstacles]} {
      return [list $left $bottom]
    }
  }
  return {}
}

# Island cells
# Every input is held low. The flops' clock and reset pins are tied low
# too, so that a spare flop sits in reset with a known output rather than
# an unknown state that no clock edge ever clears. A change that uses one
# takes it onto a clock leaf and the unit's reset net anyway.
set spare_cells {}
set spare_gates {}
set spare_nets {}
set islands {}
set tie_fanout 0
proc build_island {name spot group} {
  global db block core row_height island_rows tie_fanout_limit tie_fanout spare_cells spare_gates spare_nets islands
  lassign $spot x0 y0
  set ties 0
  set row_index 0
  foreach row $island_rows {
    set y [expr {$y0 + $row_index * $row_height}]
    set orient [expr {(($y - [$core yMin]) / $row_height) % 2 ? "MX" : "R0"}]
    set x $x0
    foreach {suffix master_name} $row {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_${name}_$suffix]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$group ne ""} {
        $group addInst $inst
      }
      lappend spare_cells [$inst getName]
      set x [expr {$x + [$master getWidth]}]
      if {[string match sg13g2_tie* $master_name]} {
        set low [odb::dbNet_create $block spare_${name}_low$ties]
        [$inst findITerm L_LO] connect $low
        lappend spare_nets [$low getName]
        lappend spare_gates [$inst getName]
        incr ties
        continue
      }
      if {![string match flop* $suffix]} {
        lappend spare_gates [$inst getName]
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] in {SIGNAL CLOCK}} {
          $iterm connect $low
        }
      }
      set held [expr {[llength [$low getITerms]] - 1}]
      if {$held > $tie_fanout_limit} {
        error "spare_${name}: [$low getName] holds more than $tie_fanout_limit inputs"
      }
      set tie_fanout [expr {max($tie_fanout, $held)}]
    }
    incr row_index
  }
  dict set islands $name [list $x0 $y0 $group]
}

# Arbiter group
# The second stepping's ECO added 52 cells, six of them flops, between the
# arbiter's top and grant vectors. The group holds at least as many gates
# and flops, in the fence around the drivers of those nets, whatever the
# congestion there.
set eco_cells 52
set eco_flops 6
set arbiter_islands [expr {max(int(ceil(double($eco_cells) / $island_logic)), int(ceil(double($eco_flops) / $island_flops)))}]
set sum_x 0.0
set sum_y 0.0
set drivers 0
foreach net [$block getNets] {
  if {![regexp {^u_arbiter\.(top|grant)_vec\\\[} [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr drivers
  }
}
if {$drivers == 0} {
  error "no driver of u_arbiter.top_vec or grant_vec"
}
set anchor_x [expr {round($sum_x / $drivers)}]
set anchor_y [expr {round($sum_y / $drivers)}]
set arbiter_pitch_x [expr {round(50.0 * $micron)}]
set arbiter_pitch_y [expr {round(40.0 * $micron)}]
set columns [expr {int(ceil($arbiter_islands / 2.0))}]
for {set index 0} {$index < $arbiter_islands} {incr index} {
  set x [expr {$anchor_x + round(($index % $columns - ($columns - 1) / 2.0) * $arbiter_pitch_x)}]
  set y [expr {$anchor_y + round(($index / $columns - 0.5) * $arbiter_pitch_y)}]
  set spot [find_spot $x $y $fence_box $fixed_boxes]
  if {$spot eq {}} {
    error "no room for arbiter spare island $index in the fence"
  }
  build_island arbiter$index $spot $arbiter_group
}
puts [format "arbiter group: %d islands around %.1f %.1f um, the drivers of %d top and grant vector nets" \
  $arbiter_islands [expr {$anchor_x / double($micron)}] [expr {$anchor_y / double($micron)}] $drivers]

# Grid
# About one island per 250 um square of the core, outside the south band,
# the fence, the SRAMs and the overflowing tiles.
set spare_pitch 250.0
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set columns [expr {max(1, round(($core_x1 - $core_x0) / ($spare_pitch * $micron)))}]
set rows [expr {max(1, round(($core_y1 - $core_y0) / ($spare_pitch * $micron)))}]
set pitch_x [expr {($core_x1 - $core_x0) / double($columns)}]
set pitch_y [expr {($core_y1 - $core_y0) / double($rows)}]
set grid_islands 0
set dropped {}
proc report_spot {name x y spot} {
  lassign $spot left bottom
  set shift [expr {(abs($left + $::island_width / 2 - $x) + abs($bottom + $::island_height / 2 - $y)) / double($::micron)}]
  puts [format "island %-20s at %7.1f %7.1f um, %5.1f um from its grid point" $name \
    [expr {$left / double($::micron)}] [expr {$bottom / double($::micron)}] $shift]
}
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {round($core_y0 + ($row + 0.5) * $pitch_y)}]
  if {$y < $south_top} {
    continue
  }
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round($core_x0 + ($column + 0.5) * $pitch_x)}]
    set spot [find_spot $x $y $core_box [concat $fixed_boxes [list $fence_box] $keepout_boxes]]
    if {$spot eq {}} {
      lappend dropped "row$row column$column"
      continue
    }
    build_island row${row}_column$column $spot ""
    report_spot row${row}_column$column $x $y $spot
    incr grid_islands
  }
}

# Plane slice channels
# Each channel between a plane's hit buffer and cluster store takes the
# islands of its area on the grid, spread along it. A channel whose spots
# all lie in the keep-out still gets its middle island, because a change to
# the ingress unit or clusterizer has no other spare within reach.
set band_height [expr {$south_top - $core_y0}]
set channel_islands 0
foreach plane [lsort -integer [dict keys $buffers]] {
  set buffer [dict get $buffers $plane]
  set store [dict get $stores $plane]
  set x [expr {([$buffer xMax] + [$store xMin]) / 2}]
  set channel [list [expr {[$buffer xMax] + $halo}] $core_y0 [expr {[$store xMin] - $halo}] $south_top]
  set count [expr {max(1, round(([lindex $channel 2] - [lindex $channel 0]) * double($band_height) / $pitch_x / $pitch_y))}]
  set placed 0
  for {set index 0} {$index < $count} {incr index} {
    set y [expr {round($core_y0 + ($index + 0.5) * $band_height / $count)}]
    set spot [find_spot $x $y $channel [concat $fixed_boxes $keepout_boxes]]
    if {$spot eq {}} {
      lappend dropped "plane$plane channel$index"
      continue
    }
    build_island plane${plane}_channel$index $spot ""
    report_spot plane${plane}_channel$index $x $y $spot
    incr placed
  }
  if {$placed == 0} {
    set index [expr {$count / 2}]
    set y [expr {round($core_y0 + ($index + 0.5) * $band_height / $count)}]
    set spot [find_spot $x $y $channel $fixed_boxes]
    if {$spot eq {}} {
      error "no room for a spare island in the channel of plane $plane"
    }
    build_island plane${plane}_channel$index $spot ""
    report_spot plane${plane}_channel$index $x $y $spot
    set dropped [lsearch -all -inline -not -exact $dropped "plane$plane channel$index"]
    puts "plane $plane: channel island $index placed in the keep-out"
    incr placed
  }
  incr channel_islands $placed
}
puts "spare islands: $arbiter_islands in the arbiter group, $channel_islands in the plane channels,\
  $grid_islands on the grid, [dict size $islands] in all"
puts "spots left out: [llength $dropped] ([join $dropped {, }])"
puts "spare cells: [llength $spare_cells], of them [expr {[llength $spare_cells] - [llength $spare_gates]}] flops;\
  [llength $spare_nets] tie cells holding at most $tie_fanout inputs each"

# Legalization
# The design's cells are locked, so that the spares take free sites near
# their island and the design keeps its placement exactly. Legalization that
# moved design cells aside kept the islands tighter (at most 39 um across
# against 61 um) but moved 978 of them.
set before {}
set status {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
  if {![string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    dict set status [$inst getName] PLACED
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}

check_placement -verbose

set moved 0
set total 0.0
set farthest 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    continue
  }
  lassign [dict get $before $name] x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($micron)}]
  if {$distance > 0} {
    incr moved
    set total [expr {$total + $distance}]
    set farthest [expr {max($farthest, $distance)}]
  }
}
puts [format "legalization: %d design cells moved, %.2f um on average, %.2f um at most" \
  $moved [expr {$moved ? $total / $moved : 0.0}] $farthest]

set widest 0.0
set straying 0.0
dict for {name place} $islands {
  lassign $place x0 y0
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match spare_${name}_* [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
      set straying [expr {max($straying, (abs([$box xMin] - $x0) + abs([$box yMin] - $y0)) / double($micron))}]
    }
  }
  set widest [expr {max($widest, ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($micron),
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron))}]
}
puts [format "islands after legalization: widest side %.2f um, farthest cell %.2f um from its island's corner" \
  $widest $straying]

set in_keepout {}
foreach name $spare_cells {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$inst getGroup] eq "NULL" && [overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout_boxes]} {
    lappend in_keepout $name
  }
  $inst setPlacementStatus FIRM
}
puts "spare cells outside the arbiter group in the keep-out: [llength $in_keepout] ([join $in_keepout {, }])"

# Spare gates, tie cells and their nets are kept from repair. The flops are
# left free, because the tree builder stops at a dont_touch register.
set_dont_touch [get_cells $spare_gates]
set_dont_touch [get_nets $spare_nets]

# Reports
report_design_area
report_cell_usage

write_db $results/spares.odb
write_def $results/spares.def
write_verilog $results/spares.v
