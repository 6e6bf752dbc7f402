# Clock tree
source flow/settings.tcl
source flow/settings_route.tcl
read_db $results/spares.odb
source flow/libraries.tcl
read_sdc constraints/pot_trigger.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $upper_clock_layers
set_dont_use $dont_use

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Trunk
# The trunk buffers stand in a column in the middle of the gap between the
# SRAMs of planes 2 and 3, from the clk pin up to the centre of the die.
set pin [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set gap_x0 [$core xMin]
set gap_x1 [$core xMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] || [$box yMin] > $centre_y} {
    continue
  }
  if {[$box xMax] <= $pin_x} {
    set gap_x0 [expr {max($gap_x0, [$box xMax])}]
  } elseif {[$box xMin] >= $pin_x} {
    set gap_x1 [expr {min($gap_x1, [$box xMin])}]
  }
}
set trunk_x [expr {($gap_x0 + $gap_x1) / 2.0 / $micron}]
set trunk_y0 [expr {[$core yMin] / double($micron) + 2.0}]
set trunk_y1 [expr {$centre_y / double($micron)}]
set steps [expr {int(ceil(($trunk_y1 - $trunk_y0) / $trunk_step))}]
puts [format "clock trunk: x %.1f, from y %.1f to %.1f in %d steps" $trunk_x $trunk_y0 $trunk_y1 $steps]

set net [get_nets clk]
set trunk {}
for {set step 0} {$step <= $steps} {incr step} {
  set y [expr {$trunk_y0 + $step * ($trunk_y1 - $trunk_y0) / $steps}]
  set buffer [insert_buffer -net $net -buffer_cell $trunk_buffer -location [list $trunk_x $y] \
    -buffer_name clk_trunk_$step -net_name clk_trunk_$step]
  set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  lappend trunk [get_name $buffer]
}
set root_net [get_name $net]
detailed_placement
foreach name $trunk {
  [$block findInst $name] setPlacementStatus FIRM
}

# The trunk nets get double width and spacing on their way up the gap.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach trunk_net [concat clk [lmap name [lrange $trunk 0 end-1] { get_name [get_nets -of_objects [get_pins $name/X]] }]] {
  assign_ndr -ndr clock_trunk -net $trunk_net
}

source lp/gate_copies.tcl
detailed_placement

# Tree
# The builder takes the net that leaves the trunk as the root of the tree,
# keeps the trunk's fixed buffers, follows the gates and their copies, and
# balances each gated branch against the free ones by its own delay. With
# one gate for each enable, the gated branches were three to eight levels
# deep, and the builder padded the rest of the tree to them.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -sink_clustering_size $leaf_sinks \
  -distance_between_buffers $clock_buffer_distance \
  -max_skew $clock_skew_limit \
  -apply_ndr none
report_cts

# Leaves
set leaves {}
set arbiter_leaves {}
foreach net [$block getNets] {
  set sinks 0
  set arbiter 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || [[$iterm getInst] findITerm GCLK] ne "NULL" ||
        [string match spare_* [[$iterm getInst] getName]]} {
      continue
    }
    incr sinks
    if {[string match u_arbiter.* [[$iterm getInst] getName]]} {
      incr arbiter
    }
  }
  if {$sinks} {
    dict incr leaves $sinks
  }
  if {$arbiter} {
    dict incr arbiter_leaves $sinks
  }
}
puts "clock leaves by sinks: [lsort -integer -stride 2 $leaves]"
puts "arbiter clock leaves by sinks: [lsort -integer -stride 2 $arbiter_leaves]"
if {[tcl::mathfunc::max {*}[dict keys $arbiter_leaves]] > $arbiter_leaf_sinks} {
  error "an arbiter clock leaf has more than $arbiter_leaf_sinks sinks"
}

# SRAM clock pins
# The SRAM read paths count on each macro's clock coming before the
# registers that capture its read data. A clock pin that the builder left
# later than the earliest of them, less a margin for routing, moves up the
# tree to the net that feeds its buffer, one level at a time.
source flow/timing.tcl
estimate_parasitics -placement
set sram_clock_margin 0.03

# A pin moves up only while it stays within the skew limit of the latest
# register, less 0.15 ns that routing added to the spread on earlier runs.
set sram_skew_budget [expr {0.6 - 0.15}]
proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}
set skew_floor {}
foreach corner $corners {
  set latest [tcl::mathfunc::max {*}[lmap pin [all_registers -clock_pins -edge_triggered] {
    set arrival [pin_arrival $pin $corner]
    if {$arrival eq ""} { continue }
    set arrival
  }]]
  dict set skew_floor $corner [expr {$latest - $sram_skew_budget}]
}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  set name [get_full_name $cell]
  foreach port {A B} {
    set clock_pin [get_pins -quiet $name/${port}_CLK]
    set outputs [get_pins -quiet $name/${port}_DOUT*]
    if {![llength $clock_pin] || ![llength $outputs]} {
      continue
    }
    set captures {}
    foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
      lappend captures {*}[get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "name == CLK"]
    }
    if {![llength $captures]} {
      continue
    }
    set iterm [[$block findInst $name] findITerm ${port}_CLK]
    for {set step 0} {$step < 3} {incr step} {
      set late 0
      foreach corner $corners {
        set earliest [tcl::mathfunc::min {*}[lmap pin $captures { pin_arrival $pin $corner }]]
        if {[pin_arrival $clock_pin $corner] > $earliest - $sram_clock_margin} {
          set late 1
        }
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {!$late || $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        break
      }
      set upper [[[$driver getInst] findITerm A] getNet]
      if {[llength [$upper getITerms]] > $leaf_sinks + 1} {
        puts "SRAM clock pin $name/${port}_CLK: [$upper getName] is full, left where it is"
        break
      }
      set lower [$iterm getNet]
      $iterm disconnect
      $iterm connect $upper
      estimate_parasitics -placement
      set early 0
      foreach corner $corners {
        if {[pin_arrival $clock_pin $corner] < [dict get $skew_floor $corner]} {
          set early 1
        }
      }
      if {$early} {
        $iterm disconnect
        $iterm connect $lower
        estimate_parasitics -placement
        puts "SRAM clock pin $name/${port}_CLK: [$upper getName] is too early for the skew limit, left where it is"
        break
      }
      if {[llength [$lower getITerms]] == 1} {
        set buffer [$driver getInst]
        [$buffer findITerm A] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $lower
      }
      estimate_parasitics -placement
      puts "SRAM clock pin $name/${port}_CLK moved up to [$upper getName]"
    }
  }
}

# AXI clock delay
# The AXI tree is short, so delay cells at its root bring it up to the clk
# tree's mean insertion delay. Paths between the two clocks then need no
# hold padding.
set core_latency [mean_clock_arrival clk slow]
set port [[$block findBTerm axi_clk] getBBox]
set delay_x [expr {[$core xMax] / double($micron) - 10.0}]
set delay_y [expr {([$port yMin] + [$port yMax]) / 2.0 / $micron}]
set delay_cells 0
while {[mean_clock_arrival axi_clk slow] < $core_latency - $axi_delay_step / 2} {
  insert_buffer -net axi_clk -buffer_cell $axi_delay_cell -location [list $delay_x $delay_y] \
    -buffer_name axi_clk_delay -net_name axi_clk_delay
  incr delay_cells
  estimate_parasitics -placement
}
puts [format "axi_clk delay cells: %d, mean insertion %.3f ns against %.3f ns on clk" \
  $delay_cells [mean_clock_arrival axi_clk slow] $core_latency]
detailed_placement

# Timing after the tree
# The port budgets follow the tree's mean arrival, so the constraints are
# read again.
source flow/timing.tcl
estimate_parasitics -placement
foreach corner $corners {
  puts "after the tree, $corner:"
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
  report_checks -scenes $corner -path_delay min_max -format end -group_path_count 3
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Repair
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_cell_usage
foreach corner $corners {
  puts "after repair, $corner:"
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
  report_checks -scenes $corner -path_delay max -format end -group_path_count 5
  report_checks -scenes $corner -path_delay min -format end -group_path_count 5
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -fields {fanout capacitance slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20

write_db $results/cts.odb
write_def $results/cts.def
write_verilog $results/cts.v
