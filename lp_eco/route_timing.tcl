# Timing of the metal-only change on extracted wires
# The derivative's own timing setup at the slow and fast corners, as power
# recovery reads it after its last route.
source flow/settings.tcl
source flow/settings_route.tcl
source lp_eco/route_checks.tcl
set eco_results $::env(ECO_RESULTS)
read_db $eco_results/final.odb
source flow/libraries.tcl
source flow/timing.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]
set touched [read_touched $block $eco_results/touched_nets.txt]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

proc worst_slack {corner delay args} {
  with_output_to_variable text {
    report_checks -scenes $corner -path_delay $delay -group_path_count 1 -format end -digits 3 {*}$args
  }
  set slack {}
  foreach line [split $text "\n"] {
    if {[regexp {\s([-0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> value]} {
      if {$slack eq {} || $value < $slack} {
        set slack $value
      }
    }
  }
  return $slack
}
proc violations {corner delay} {
  with_output_to_variable text {
    report_checks -scenes $corner -path_delay $delay -slack_max 0 -group_path_count 100000 \
      -endpoint_path_count 1 -format end -digits 3
  }
  return [regexp -all -line {\(VIOLATED\)} $text]
}

set touched_nets [get_nets $touched]
set lines {}
set failing_total 0
foreach corner $corners {
  puts "extracted, $corner:"
  report_checks -scenes $corner -path_delay max -format end -group_path_count 5
  report_checks -scenes $corner -path_delay min -format end -group_path_count 5
  puts "through the touched nets, $corner:"
  report_checks -scenes $corner -path_delay max -through $touched_nets -format full_clock -digits 3
  report_checks -scenes $corner -path_delay min -through $touched_nets -format full_clock -digits 3
  foreach delay {max min} check {setup hold} {
    set all [worst_slack $corner $delay]
    if {$all eq {}} {
      error "no $check slack read at the $corner corner"
    }
    set through [worst_slack $corner $delay -through $touched_nets]
    set failing [violations $corner $delay]
    incr failing_total $failing
    lappend lines [format "%-5s %-5s worst %8s ns  through touched nets %8s ns  failing endpoints %d" \
      $corner $check $all [expr {$through eq {} ? "none" : $through}] $failing]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20

set report [open $eco_results/route_timing.txt w]
puts $report "Timing of $eco_results/final.odb on extracted wires"
foreach line $lines {
  puts $report $line
  puts $line
}
close $report

# A hold miss may be mended only with spare inverter pairs or a longer
# route, and a setup miss only by another mapping, so both stop here.
if {$failing_total > 0} {
  error "$failing_total failing endpoints on extracted wires"
}
