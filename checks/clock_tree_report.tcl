# Clock tree by branch: levels and arrivals of gated and free sinks, and
# each SRAM clock pin against the registers that capture its read data
source flow/settings.tcl
set layout $::env(CLOCK_LAYOUT)
set report_corner slow

read_db $layout
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/pot_trigger.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

proc arrival {pin} {
  with_output_to_variable text [list report_arrival -scene $::report_corner -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Cells from the sink up to the clk port, and whether a clock gate is among them
proc path_up {iterm} {
  set levels 0
  set gated 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    incr levels
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
      set gated 1
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list $levels $gated]
}

# Sinks by branch
set block [ord::get_db_block]
set classes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*lgcp* $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ne "CLK" && ![string match ?_CLK $pin]} {
      continue
    }
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
      continue
    }
    lassign [path_up $iterm] levels gated
    set class [expr {[string match RM_* $master] ? "sram" : ($gated ? "gated" : "free")}]
    set delay [arrival [get_pins [$inst getName]/$pin]]
    if {$delay eq ""} {
      continue
    }
    dict lappend classes $class [list $levels $delay]
  }
}
foreach class {free gated sram} {
  if {![dict exists $classes $class]} {
    puts "$class: none"
    continue
  }
  set items [dict get $classes $class]
  set delays [lmap item $items { lindex $item 1 }]
  set histogram {}
  foreach item $items {
    dict incr histogram [lindex $item 0]
  }
  puts [format "%-6s %6d sinks  levels %s  arrival mean %.3f min %.3f max %.3f ns" $class [llength $items] \
    [lsort -integer -stride 2 $histogram] [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] \
    [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
}

# SRAM clock pins against their capture registers
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  set name [get_full_name $cell]
  foreach port {A B} {
    set clock_pin [get_pins -quiet $name/${port}_CLK]
    if {![llength $clock_pin]} {
      continue
    }
    set outputs [get_pins -quiet $name/${port}_DOUT*]
    if {![llength $outputs]} {
      continue
    }
    set captures {}
    foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
      set inst [get_cells -of_objects $endpoint]
      set clock [get_pins -quiet -of_objects $inst -filter "name == CLK"]
      if {[llength $clock]} {
        set delay [arrival $clock]
        if {$delay ne ""} {
          lappend captures $delay
        }
      }
    }
    if {![llength $captures]} {
      puts [format "%-40s %s  clock %.3f ns, no capture register" $name $port [arrival $clock_pin]]
      continue
    }
    puts [format "%-40s %s  clock %.3f ns  %4d capture registers %.3f to %.3f ns" $name $port \
      [arrival $clock_pin] [llength $captures] [tcl::mathfunc::min {*}$captures] [tcl::mathfunc::max {*}$captures]]
  }
}
