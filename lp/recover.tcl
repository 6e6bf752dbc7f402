# Power recovery on the routed database
# Cells with slack beyond the margin below are downsized on extracted wires.
# The clock tree, the clock gates, the hold ECO's delay cells and the spare
# cells stay as they are, only resized cells are legalized again, and the
# touched nets are routed again around the rest.
source flow/settings.tcl
source flow/settings_route.tcl
read_db $results/eco.odb
source flow/libraries.tcl
source flow/timing.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $upper_clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

proc report_slack {label} {
  foreach corner $::corners {
    puts "$label, $corner:"
    report_checks -scenes $corner -path_delay min -format end -group_path_count 5
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
}

# Connectivity and placement of every cell before the edit
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_slack "before recovery"

remove_fillers

proc route_nets {block nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -droute_time_limit $::route_time_limit -verbose 0
  global_route -start_incremental
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
}

# Clock trim
# The derivative's tree is built to land at or below the base revision's clk
# insertion, mean and maximum, and a chain of cells between the clk pin and
# the first trunk buffer then adds the difference. Each candidate cell is
# routed and measured alone at the first trunk buffer, and the chain of up
# to three candidates that brings the mean and the maximum at the slow and
# fast corners nearest the base figures is built, routed and measured. The
# buffers drive the first trunk buffer's large input with less delay than
# the delay cells, for the smaller steps: the smallest delay cell alone
# added 0.18 ns at the slow corner, twice the gap of the mean. The base
# figures come from the base revision's clock check (lp/base_clock.txt).
set clk_insertion_base {}
set base_log [open lp/base_clock.txt]
foreach line [split [read $base_log] \n] {
  if {[regexp {^clk\s+(slow|fast)\s+\d+ sinks\s+insertion mean ([-0-9.]+) max ([-0-9.]+)} $line -> corner mean max]} {
    dict set clk_insertion_base $corner [list $mean $max]
  }
  if {[regexp {^axi_clk\s+slow\s+\d+ sinks\s+insertion mean ([-0-9.]+)} $line -> mean]} {
    set axi_insertion_base $mean
  }
}
close $base_log
if {[dict size $clk_insertion_base] != 2 || ![info exists axi_insertion_base]} {
  error "clock trim: no slow and fast clk or slow axi_clk figures in lp/base_clock.txt"
}
set clk_trim_cells {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set clk_trim_aim 0.05

proc clock_figures {corner} {
  set delays {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [$pin instance]
    if {[llength [get_pins -quiet -of_objects $inst -filter "name == GCLK"]] ||
        [string match spare_* [get_full_name $inst]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend delays [expr {($early + $late) / 2}]
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] [tcl::mathfunc::max {*}$delays]]
}
proc trunk_arrival {corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $::trunk_first/X]]
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2}]
}
proc trim_nets {block names} {
  set nets {}
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  return $nets
}

set micron [$block getDbUnitsPerMicron]
set trunk_first [[[lindex [[$block findNet clk] getITerms] 0] getInst] getName]
lassign [[$block findInst $trunk_first] getLocation] trunk_x trunk_y
set untrimmed {}
set trunk_before {}
foreach corner {slow fast} {
  dict set untrimmed $corner [clock_figures $corner]
  dict set trunk_before $corner [trunk_arrival $corner]
  puts [format "clk untrimmed, %s: mean %.3f max %.3f ns against %.3f %.3f ns" $corner \
    {*}[dict get $untrimmed $corner] {*}[dict get $clk_insertion_base $corner]]
}
set trim_location [list [expr {$trunk_x / double($micron)}] [expr {$trunk_y / double($micron)}]]
global_route -start_incremental
set trim [insert_buffer -net [get_nets clk] -buffer_cell [lindex $clk_trim_cells 0] \
  -location $trim_location -buffer_name clk_trim -net_name clk_trim]
set trim_name [get_name $trim]
detailed_placement
set steps {}
foreach cell $clk_trim_cells {
  replace_cell $trim $cell
  route_nets $block [trim_nets $block [list $trim_name]]
  set step {}
  foreach corner {slow fast} {
    dict set step $corner [expr {[trunk_arrival $corner] - [dict get $trunk_before $corner]}]
  }
  dict set steps $cell $step
  puts [format "clk trim %s: %.3f ns at slow, %.3f ns at fast" $cell [dict get $step slow] [dict get $step fast]]
}

# Chains of up to three candidates, by their worst distance from the base figures
proc trim_error {chain} {
  set worst 0.0
  foreach corner {slow fast} {
    set added 0.0
    foreach cell $chain {
      set added [expr {$added + [dict get $::steps $cell $corner]}]
    }
    foreach have [dict get $::untrimmed $corner] want [dict get $::clk_insertion_base $corner] {
      set worst [expr {max($worst, abs($have + $added - $want))}]
    }
  }
  return $worst
}
set chains [list {}]
foreach first $clk_trim_cells {
  lappend chains [list $first]
  foreach second $clk_trim_cells {
    lappend chains [list $first $second]
    foreach third $clk_trim_cells {
      lappend chains [list $first $second $third]
    }
  }
}
set best_chain {}
set best_error [trim_error {}]
foreach chain $chains {
  if {[trim_error $chain] < $best_error - 1e-6} {
    set best_chain $chain
    set best_error [trim_error $chain]
  }
}
puts [format "clk trim chain: {%s}, foreseen worst distance %.3f ns" $best_chain $best_error]

if {![llength $best_chain]} {
  set trim_inst [$block findInst $trim_name]
  set trim_output [[$trim_inst findITerm X] getNet]
  [[$block findInst $trunk_first] findITerm A] connect [$block findNet clk]
  odb::dbInst_destroy $trim_inst
  odb::dbNet_destroy $trim_output
  route_nets $block [list [$block findNet clk]]
} else {
  replace_cell $trim [lindex $best_chain 0]
  set names [list $trim_name]
  foreach cell [lrange $best_chain 1 end] {
    set next [insert_buffer -net [get_nets -of_objects [get_pins $trim_name/X]] -buffer_cell $cell \
      -location $trim_location -buffer_name clk_trim -net_name clk_trim]
    set trim_name [get_name $next]
    lappend names $trim_name
  }
  detailed_placement
  route_nets $block [trim_nets $block $names]
}
global_route -end_incremental
source flow/timing.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set trim_error 0.0
foreach corner {slow fast} {
  set figures [clock_figures $corner]
  puts [format "clk trimmed, %s: mean %.3f max %.3f ns against %.3f %.3f ns" $corner \
    {*}$figures {*}[dict get $clk_insertion_base $corner]]
  foreach have $figures want [dict get $clk_insertion_base $corner] {
    set trim_error [expr {max($trim_error, abs($have - $want))}]
  }
}
puts [format "clk trim: worst distance %.3f ns, %s the aim of %.2f ns" $trim_error \
  [expr {$trim_error <= $clk_trim_aim ? "within" : "outside"}] $clk_trim_aim]

# Spread of the tree
# The tree stage balances on placement estimates. On extracted wires the
# latest registers (the shower unit's history registers, behind clock
# buffers that the moved SRAM clock pins load) came 0.72 ns after the
# earliest SRAM clock pins, over the skew limit of 0.6 ns. Each round takes
# one step until the spread at the slow corner is within the limit less a
# margin. Where the earliest sink is an SRAM clock pin, it gets a buffer of
# its own, which stays only if the pin still comes before every register
# that captures its read data (a write port's pin has none). Otherwise the buffers on the way to the
# latest sink are upsized one size, the one with the longest stage first.
# Every other cell is held in place, and the changed nets are routed again.
set clock_skew_target [expr {0.6 - 0.05}]
set clock_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc sink_arrivals {corner} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [$pin instance]
    if {[llength [get_pins -quiet -of_objects $inst -filter "name == GCLK"]] ||
        [string match spare_* [get_full_name $inst]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend arrivals [list [expr {($early + $late) / 2}] [get_full_name $pin]]
    }
  }
  return [lsort -real -index 0 $arrivals]
}
proc late_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return $late
}

proc pin_arrival_mid {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

set upsized 0
set delayed [dict create]
for {set round 0} {$round < 40} {incr round} {
  set arrivals [sink_arrivals slow]
  set spread [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]
  puts [format "clk spread %.3f ns at the slow corner, latest sink %s" $spread [lindex $arrivals end 1]]
  if {$spread <= $clock_skew_target} {
    break
  }

  # an early SRAM clock pin
  set early_pin [lindex $arrivals 0 1]
  if {[regexp {^(.*)/([AB])_CLK$} $early_pin -> macro port] && ![dict exists $delayed $early_pin]} {
    dict set delayed $early_pin 1
    set captures {}
    foreach endpoint [get_fanout -from [get_pins $macro/${port}_DOUT*] -endpoints_only -flat] {
      lappend captures {*}[get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "name == CLK"]
    }
    set iterm [[$block findInst $macro] findITerm ${port}_CLK]
    set old_net [$iterm getNet]
    set pin_box [$iterm getBBox]
    global_route -start_incremental
    set buffer [insert_buffer -load_pins [get_pins $early_pin] -buffer_cell sg13g2_buf_2 \
      -location [list [expr {[$pin_box xMin] / double($micron)}] [expr {[$pin_box yMin] / double($micron) - 3.0}]] \
      -buffer_name clk_sram_delay -net_name clk_sram_delay]
    set buffer_name [get_name $buffer]
    [[[$block findInst $buffer_name] findITerm X] getNet] setSigType CLOCK
    set status [dict create]
    foreach inst [$block getInsts] {
      if {[$inst getName] ne $buffer_name && [$inst getPlacementStatus] eq "PLACED"} {
        dict set status [$inst getName] PLACED
        $inst setPlacementStatus LOCKED
      }
    }
    detailed_placement
    dict for {other placement} $status {
      [$block findInst $other] setPlacementStatus $placement
    }
    route_nets $block [trim_nets $block [list $buffer_name]]
    set late 0
    foreach corner [expr {[llength $captures] ? $corners : {}}] {
      set earliest [tcl::mathfunc::min {*}[lmap capture $captures { pin_arrival_mid $capture $corner }]]
      if {[pin_arrival_mid [get_pins $early_pin] $corner] > $earliest - 0.03} {
        set late 1
      }
    }
    if {$late} {
      set buffer_inst [$block findInst $buffer_name]
      set buffer_net [[$buffer_inst findITerm X] getNet]
      $iterm disconnect
      $iterm connect $old_net
      odb::dbInst_destroy $buffer_inst
      odb::dbNet_destroy $buffer_net
      route_nets $block [list $old_net]
      puts "clk spread: $early_pin keeps its place, a buffer would bring it after its capture registers"
    } else {
      puts "clk spread: $early_pin behind $buffer_name"
      incr upsized
    }
    global_route -end_incremental
    continue
  }

  # the clock path of the latest sink, and each buffer's stage delay on it
  set best {}
  set pin [get_pins [lindex $arrivals end 1]]
  for {set level 0} {$level < 30} {incr level} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set input [get_pins -quiet -of_objects $cell -filter "direction == input && (name == A || name == CLK)"]
    if {![llength $input]} {
      break
    }
    set master [get_property $cell ref_name]
    set size [lsearch $clock_buffer_sizes $master]
    if {$size >= 0 && $size < [llength $clock_buffer_sizes] - 1 && ![string match clk_trunk* [get_full_name $cell]]} {
      set stage [expr {[late_arrival $driver slow] - [late_arrival $input slow]}]
      if {$best eq {} || $stage > [lindex $best 1]} {
        set best [list $cell $stage [lindex $clock_buffer_sizes [expr {$size + 1}]]]
      }
    }
    set pin $input
  }
  if {$best eq {}} {
    puts "clk spread: no buffer left to upsize on the latest sink's path"
    break
  }
  lassign $best cell stage bigger
  set name [get_full_name $cell]
  puts [format "clk spread: %s from %s to %s, stage %.3f ns" $name [get_property $cell ref_name] $bigger $stage]
  global_route -start_incremental
  replace_cell $cell $bigger
  set status [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getName] ne $name && [$inst getPlacementStatus] eq "PLACED"} {
      dict set status [$inst getName] PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {other placement} $status {
    [$block findInst $other] setPlacementStatus $placement
  }
  route_nets $block [trim_nets $block [list $name]]
  global_route -end_incremental
  incr upsized
}
puts "clk spread: $upsized changes"

# Insertion against the base revision
# Where the mean or the maximum at the slow corner still lies more than
# 0.07 ns after the base revision's (0.03 ns inside the tolerance of 0.1 ns),
# the clock buffer that carries the most delay to the most sinks, its stage
# delay times the registers beneath it, is upsized one size, and its nets
# are routed again.
proc sinks_beneath {net counts} {
  upvar $counts count
  set total 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      set beneath [sinks_beneath [$output getNet] count]
      dict set count [$inst getName] $beneath
      incr total $beneath
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      set beneath [sinks_beneath [[$inst findITerm GCLK] getNet] count]
      incr total $beneath
    } else {
      incr total
    }
  }
  return $total
}
set insertion_steps 0
for {set round 0} {$round < 20} {incr round} {
  lassign [clock_figures slow] mean max
  lassign [dict get $clk_insertion_base slow] base_mean base_max
  puts [format "clk insertion, slow: mean %.3f max %.3f ns against %.3f %.3f ns" $mean $max $base_mean $base_max]
  if {$mean - $base_mean <= 0.07 && $max - $base_max <= 0.07} {
    break
  }
  set counts [dict create]
  sinks_beneath [$block findNet clk] counts
  set best {}
  dict for {name beneath} $counts {
    set cell [get_cells $name]
    set size [lsearch $clock_buffer_sizes [get_property $cell ref_name]]
    if {$size < 0 || $size == [llength $clock_buffer_sizes] - 1 || [string match clk_trunk* $name]} {
      continue
    }
    set stage [expr {[late_arrival [get_pins $name/X] slow] - [late_arrival [get_pins $name/A] slow]}]
    if {$best eq {} || $stage * $beneath > [lindex $best 1]} {
      set best [list $name [expr {$stage * $beneath}] [lindex $clock_buffer_sizes [expr {$size + 1}]] $beneath]
    }
  }
  if {$best eq {}} {
    break
  }
  lassign $best name weight bigger beneath
  puts [format "clk insertion: %s from %s to %s, %d registers beneath" $name \
    [get_property [get_cells $name] ref_name] $bigger $beneath]
  global_route -start_incremental
  replace_cell [get_cells $name] $bigger
  set status [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getName] ne $name && [$inst getPlacementStatus] eq "PLACED"} {
      dict set status [$inst getName] PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {other placement} $status {
    [$block findInst $other] setPlacementStatus $placement
  }
  route_nets $block [trim_nets $block [list $name]]
  global_route -end_incremental
  incr insertion_steps
}
puts "clk insertion: $insertion_steps buffers upsized"

# AXI clock trim
# The chip top balances against the base revision's AXI insertion (its mean
# at the slow corner, from the same log), and the tree stage matches the AXI tree to clk
# only on placement estimates, which came out 0.15 ns short once routed.
# Cells at the AXI tree's root close the gap. Each size is routed and
# extracted before it is measured, since a net without its wires reads
# early. The first size that lands within the aim of 0.05 ns stays, because
# routing the same cell again moved its figure by 0.06 ns. Where none does,
# the nearest is put back.
set axi_trim_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set axi_trim_aim 0.05


set axi_mean [mean_clock_arrival axi_clk slow]
puts [format "axi_clk mean insertion %.3f ns against %.3f ns" $axi_mean $axi_insertion_base]

# The tree stage's delay cells at the AXI root, which it added on placement
# estimates, come out one at a time, nearest the pin first, while the
# routed AXI tree is later than the base revision's by more than the aim.
while {$axi_mean - $axi_insertion_base > $axi_trim_aim} {
  set pin_net [$block findNet axi_clk]
  set delay NULL
  foreach iterm [$pin_net getITerms] {
    if {[string match axi_clk_delay* [[$iterm getInst] getName]]} {
      set delay [$iterm getInst]
    }
  }
  if {$delay eq "NULL"} {
    break
  }
  set delay_name [$delay getName]
  set delay_output [[$delay findITerm X] getNet]
  foreach iterm [$delay_output getITerms] {
    if {[$iterm getInst] ne $delay} {
      $iterm disconnect
      $iterm connect $pin_net
    }
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $delay_output
  global_route -start_incremental
  route_nets $block [list $pin_net]
  global_route -end_incremental
  set axi_mean [mean_clock_arrival axi_clk slow]
  puts [format "axi_clk delay cell %s taken out: mean insertion %.3f ns" $delay_name $axi_mean]
}
# Up to three trim cells in a chain: the step from taking out a delay cell
# can be larger than any one trim cell.
for {set link 0} {$link < 3 && $axi_insertion_base - [mean_clock_arrival axi_clk slow] > $axi_trim_aim} {incr link} {
  set micron [$block getDbUnitsPerMicron]
  set axi_root [$block findInst clkbuf_0_axi_clk]
  lassign [$axi_root getLocation] x y
  global_route -start_incremental
  set trim [insert_buffer -net [get_nets [[[$axi_root findITerm A] getNet] getName]] \
    -buffer_cell [lindex $axi_trim_cells 0] \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name axi_clk_trim -net_name axi_clk_trim]
  detailed_placement
  set trim_inst [$block findInst [get_name $trim]]
  set trim_nets {}
  foreach iterm [$trim_inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend trim_nets $net
    }
  }
  set best {}
  foreach cell $axi_trim_cells {
    replace_cell $trim $cell
    route_nets $block $trim_nets
    set mean [mean_clock_arrival axi_clk slow]
    puts [format "axi_clk trim %s: mean insertion %.3f ns" $cell $mean]
    if {$best eq {} || abs($mean - $axi_insertion_base) < [lindex $best 1]} {
      set best [list $cell [expr {abs($mean - $axi_insertion_base)}]]
    }
    if {abs($mean - $axi_insertion_base) <= $axi_trim_aim} {
      break
    }
  }
  if {[[$trim_inst getMaster] getName] ne [lindex $best 0]} {
    replace_cell $trim [lindex $best 0]
    route_nets $block $trim_nets
  }
  global_route -end_incremental
  puts [format "axi_clk trim: %s, mean insertion %.3f ns" [lindex $best 0] [mean_clock_arrival axi_clk slow]]
}

set nets_before [net_pins $block]
set cells_before [cell_places $block]

# Recovery
# Sign-off's 5% on-chip variation takes 0.2 to 0.4 ns off the long paths
# against the flow's timing, and the layout tool's derates left its slack
# unchanged. A first recovery with a margin of 0.03 ns under derates read
# 0.24 ns before and 0.02 ns after on the fitter's SRAM read into sum_part,
# which sign-off then failed by 0.15 ns. The margin below covers the
# variation without derates.
set recovery_setup_margin 0.4
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock || [string match sg13g2_dlygate* $master] || [string match sg13g2_*lgcp* $master]
      || [string match spare_* [$inst getName]] || [string match *_trim* [$inst getName]]} {
    lappend kept [$inst getName]
  }
}
set_dont_touch [get_cells $kept]
puts "recovery: [llength $kept] clock, delay and spare cells kept"
global_route -start_incremental

# Setup closure
# Paths under the same margin are repaired first, on extracted wires. The
# seed unit's row compare read 0.26 ns better here than at sign-off, which
# failed it by 0.08 ns.
repair_timing -setup -setup_margin $recovery_setup_margin -verbose
report_slack "after setup repair"
repair_timing -recover_power 100 -setup_margin $recovery_setup_margin -skip_cell_moves -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Capacitance
# Sign-off's extraction read a history SRAM's write data register driving
# 311 fF where the limit is 300 fF, which this stage's extraction passed, so
# drivers are repaired here with a margin of 10%.
repair_design -cap_margin 10
set status [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    dict set status $name [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose

# Touched nets
# A net whose pins changed, or that reaches a cell that was resized or
# moved, loses its wires and is routed again.
set nets_after [net_pins $block]
set cells_after [cell_places $block]
set changed_cells {}
dict for {name place} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} {
    lappend changed_cells $name
  }
}
set touched [dict create]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name $changed_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "recovery: [llength $changed_cells] new or changed cells, [dict size $touched] touched nets, $destroyed wires removed"
global_route -end_incremental

# Detailed routing of the touched nets
detailed_route -output_drc $results/final_drc.rpt -droute_time_limit $route_time_limit -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
check_antennas

# Reports
report_design_area
foreach corner $corners {
  puts "after recovery, $corner:"
  report_clock_latency -scenes $corner
  report_checks -scenes $corner -path_delay max -format end -group_path_count 5
}
report_slack "after recovery"
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
check_setup -verbose

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# Result
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "unrouted nets: $unrouted"
if {$unrouted > 0} {
  error "recovery left $unrouted nets without wires"
}
set report [open $results/final_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "router markers: $markers"
if {$markers > 0} {
  error "recovery's detailed route left $markers markers"
}
