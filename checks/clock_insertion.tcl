# Clock insertion delay and skew over every sink, SRAM clock pins included
source flow/settings.tcl
set layout $::env(CLOCK_LAYOUT)

# The specification's limits on clk at the slow corner
set insertion_limit 3.0
set skew_limit 0.6

# Every corner of sign-off
read_db $layout
dict set corner_names typ typ_1p20V_25C
dict set sram_corner_names typ typ_1p20V_25C
set corners {slow typ fast}
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/pot_trigger.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Extracted wires once the layout is routed, placement estimates before
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  puts "clock wires: extracted"
} else {
  estimate_parasitics -placement
  puts "clock wires: placement estimate"
}

# A sink's insertion delay is the midpoint of its early and late arrival of
# the rising edge, as the port budgets count it. Clock gates are no sinks,
# and neither are the spare registers, whose clock pins are tied low.
set sinks {}
set spares {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[llength [get_pins -quiet -of_objects [$pin instance] -filter "name == GCLK"]]} {
    continue
  }
  if {[string match spare_* [get_full_name [$pin instance]]]} {
    lappend spares $pin
    continue
  }
  lappend sinks $pin
}

# Spare registers
# A register named as a spare that has a clock is a design register.
set failed 0
set clocked_spares 0
foreach pin $spares {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  if {[regexp {\((\S+) \^\) r [-0-9.]+:[-0-9.]+} $text -> clock]} {
    if {$clocked_spares < 5} {
      puts "FAIL [get_full_name $pin] is named as a spare but has the clock $clock"
    }
    incr clocked_spares
  }
}
if {$clocked_spares} {
  puts "FAIL $clocked_spares of [llength $spares] spare registers have a clock"
  set failed 1
}
puts "clock sinks: [llength $sinks] registers and SRAM clock pins, [llength $spares] spare registers (spare_*)\
  left out with their clock pins tied low"

set clocked {}
foreach clock {clk axi_clk} {
  foreach corner $corners {
    set delays {}
    set srams {}
    foreach pin $sinks {
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        continue
      }
      set delay [expr {($early + $late) / 2}]
      lappend delays $delay
      dict set clocked $pin 1
      if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
        lappend srams $delay
      }
    }
    if {![llength $delays]} {
      puts "FAIL $clock $corner: no sink has a propagated arrival"
      set failed 1
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    set longest [tcl::mathfunc::max {*}$delays]
    set shortest [tcl::mathfunc::min {*}$delays]
    set skew [expr {$longest - $shortest}]
    puts [format "%-7s %-4s %6d sinks  insertion mean %.3f max %.3f min %.3f ns  skew %.3f ns" \
      $clock $corner [llength $delays] $mean $longest $shortest $skew]
    if {[llength $srams]} {
      puts [format "%-7s %-4s %6d SRAM clock pins from %.3f to %.3f ns" $clock $corner [llength $srams] \
        [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
    }
    if {$clock eq "clk" && $corner eq "slow"} {
      if {$longest > $insertion_limit} {
        puts [format "FAIL clk insertion %.3f ns over %.1f ns" $longest $insertion_limit]
        set failed 1
      }
      if {$skew > $skew_limit} {
        puts [format "FAIL clk skew %.3f ns over %.1f ns" $skew $skew_limit]
        set failed 1
      }
    }
  }
}

# Every sink but the spares has a clock
set unclocked 0
foreach pin $sinks {
  if {![dict exists $clocked $pin]} {
    if {$unclocked < 5} {
      puts "FAIL [get_full_name $pin] has no clock and is not named as a spare"
    }
    incr unclocked
  }
}
if {$unclocked} {
  puts "FAIL $unclocked of [llength $sinks] sinks have no clock"
  set failed 1
}

# SRAM clock pins against their capture registers
# The SRAM read paths are timed on the macro's clock coming no later than
# the registers that capture its read data, so each clock pin must reach the
# earliest of them first. The derivative's check holds its layout to this
# order. The base revision's released tree has it on all but the shower's
# history SRAMs, so its own verdict stays with the insertion and skew.
set late_srams 0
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
    foreach corner $corners {
      set clock_delay ""
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $clock_pin]
      if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        set clock_delay [expr {($early + $late) / 2}]
      }
      set earliest ""
      foreach pin $captures {
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
          set delay [expr {($early + $late) / 2}]
          if {$earliest eq "" || $delay < $earliest} {
            set earliest $delay
          }
        }
      }
      if {$clock_delay eq "" || $earliest eq ""} {
        puts "sram late $name $port $corner: no propagated arrival"
        incr late_srams
        continue
      }
      puts [format "sram %-4s %-40s %s %-4s clock %.3f ns, earliest of %d capture registers %.3f ns" \
        [expr {$clock_delay <= $earliest ? "ok" : "late"}] $name $port $corner $clock_delay [llength $captures] $earliest]
      if {$clock_delay > $earliest} {
        incr late_srams
      }
    }
  }
}

puts "SRAM clock order: [expr {$late_srams ? "FAIL, $late_srams late" : "PASS"}]"

if {$failed} {
  puts "clock insertion: FAIL"
  exit 1
}
puts "clock insertion: PASS"
