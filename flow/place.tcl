# Placement
source flow/settings.tcl
read_db $results/pdn.odb
source flow/libraries.tcl
read_sdc constraints/pot_trigger.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_dont_use $dont_use

# Arbiter fence
# The arbiter sits in a fence of its own at the centre of the lane array,
# filled below the rest of the core, so that the loop's wires stay short and
# the late change finds room beside it.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set arbiter {}
set arbiter_area 0.0
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match u_arbiter.* [$inst getName]]} {
    lappend arbiter $inst
    set arbiter_area [expr {$arbiter_area + double([$master getWidth]) * [$master getHeight]}]
  } elseif {[$master getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    set south_top [expr {max($south_top, [[$inst getBBox] yMax])}]
  } elseif {[$master getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    set north_bottom [expr {min($north_bottom, [[$inst getBBox] yMin])}]
  }
}
set half_side [expr {round(sqrt($arbiter_area / $arbiter_density) / 2)}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {($south_top + $north_bottom) / 2}]
set fence [list [expr {$centre_x - $half_side}] [expr {$centre_y - $half_side}] \
  [expr {$centre_x + $half_side}] [expr {$centre_y + $half_side}]]
set region [odb::dbRegion_create $block arbiter]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$fence
set group [odb::dbGroup_create $region arbiter]
foreach inst $arbiter {
  $group addInst $inst
}
puts [format "arbiter fence: %d cells, %.0f um2 in a square of %.0f um" [llength $arbiter] \
  [expr {$arbiter_area / $micron / $micron}] [expr {2.0 * $half_side / $micron}]]

# Buffers that repair puts on the arbiter's own nets join its fence, or
# legalization would push them out of it.
proc join_fence {group} {
  set joined 1
  while {$joined} {
    set joined 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getGroup] ne "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        continue
      }
      set inside 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst && [[$other getInst] getGroup] ne $group} {
            set inside 0
          }
        }
      }
      if {$inside} {
        $group addInst $inst
        set joined 1
      }
    }
  }
}

# Global placement
global_placement -density $place_density

# SRAM capture registers
# Each read data pin's capture register stands on the pin's own line in the
# first free row or column outside the macro's halo, and stays there,
# because the macro's late data leaves no time for a wire between them.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($macro_halo * $micron)}]
set captured {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set taken {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] ne "D"} {
        continue
      }
      set flop [$load getInst]
      set width [[$flop getMaster] getWidth]
      set column [expr {[$core xMin] + round(double($pin_x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
      set row [expr {[$core yMin] + round(double($pin_y - $row_height / 2 - [$core yMin]) / $row_height) * $row_height}]
      switch [$inst getOrient] {
        R90 {
          set x [expr {[$core xMin] + int(ceil(double([$box xMax] + $halo - [$core xMin]) / $site_width)) * $site_width}]
          set y $row
          set step [list [expr {$width + 2 * $site_width}] 0]
        }
        R270 {
          set x [expr {[$core xMin] + int(floor(double([$box xMin] - $halo - $width - [$core xMin]) / $site_width)) * $site_width}]
          set y $row
          set step [list [expr {-$width - 2 * $site_width}] 0]
        }
        MX {
          set x $column
          set y [expr {[$core yMin] + int(ceil(double([$box yMax] + $halo - [$core yMin]) / $row_height)) * $row_height}]
          set step [list 0 $row_height]
        }
        R0 {
          set x $column
          set y [expr {[$core yMin] + int(floor(double([$box yMin] - $halo - $row_height - [$core yMin]) / $row_height)) * $row_height}]
          set step [list 0 [expr {-$row_height}]]
        }
      }
      while {1} {
        set free 1
        foreach spot $taken {
          lassign $spot other_x other_y
          if {$other_y == $y && abs($other_x - $x) < $width + 2 * $site_width} {
            set free 0
          }
        }
        if {$free} {
          break
        }
        set x [expr {$x + [lindex $step 0]}]
        set y [expr {$y + [lindex $step 1]}]
      }
      lappend taken [list $x $y]
      $flop setOrient [expr {(($y - [$core yMin]) / $row_height) % 2 ? "MX" : "R0"}]
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      lappend captured $flop
    }
  }
}
puts "SRAM capture registers at their pins: [llength $captured]"

# Reset stages
# Each unit's reset stage register, with the gates between it and the unit's
# reset pins, stands at the centre of the registers that it resets. The
# placer passes over nets of that fanout and would leave every stage beside
# the reset synchronizer, so that each reset tree crossed the die. They stay
# fixed until the repair has buffered the reset nets from there.
set reset_gates {}
foreach inst [$block getInsts] {
  if {![string match *reset.stage_n* [$inst getName]]} {
    continue
  }
  set gates [list $inst]
  set nets [list [[$inst findITerm Q] getNet]]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isOutputSignal] || $load in $gates} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        lassign [$load getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      } elseif {$net eq [[$inst findITerm Q] getNet] || [regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
        lappend gates $load
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {$count == 0} {
    error "[$inst getName] resets no register"
  }
  foreach gate $gates {
    $gate setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    $gate setPlacementStatus FIRM
  }
  lappend reset_gates {*}$gates
  puts [format "reset stage %s: %d registers around %.0f %.0f" [$inst getName] $count \
    [expr {$sum_x / $count / $micron}] [expr {$sum_y / $count / $micron}]]
}

# Scan chains
source flow/scan_chains.tcl

# Port buffers
# test_mode is held low in this flow's constraints, which hides it from
# buffer_ports, so its buffer goes in by hand.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell sg13g2_buf_1 -net test_mode -buffer_name test_mode_buffer -net_name test_mode_buffered

global_placement -incremental -timing_driven -routability_driven -density $place_density

# Repair
# Every net's buffers are planned anew, which gives the core reset's net to
# some 22,000 registers a shorter path than a repair of only the nets that
# break a limit.
estimate_parasitics -placement
repair_design -pre_placement

foreach gate $reset_gates {
  $gate setPlacementStatus PLACED
}
join_fence $group

# Legal placement
# The swaps of improve_placement stretch some nets again, so a second repair
# and legalization follow it.
detailed_placement
improve_placement
estimate_parasitics -placement
repair_design -pre_placement
repair_timing -setup
join_fence $group
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_cell_usage
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout capacitance slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
