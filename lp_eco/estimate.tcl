# Metal-only stepping: timing of the edit before routing
# The touched nets have no wires yet, so they are estimated from the cells'
# places. Every other net keeps the parasitics of its routed wires, extracted
# here. A second reading estimates all nets from the places, as a bound.
source flow/settings.tcl
source flow/settings_route.tcl
set eco_results $::env(ECO_RESULTS)
read_db $eco_results/edit.odb
source flow/libraries.tcl
source flow/timing.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]

set touched [dict create]
set list [open $eco_results/touched_nets.txt]
foreach name [split [string trim [read $list]] "\n"] {
  dict set touched $name 1
}
close $list

# Routed wires of the untouched nets
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set routed {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    lappend routed [$net getName]
  }
}
write_spef -nets $routed $eco_results/estimate_routed.spef

proc report_loop {label} {
  set slacks [dict create]
  set elig [get_pins -of_objects [get_cells {u_arbiter.elig*}] -filter "name == D"]
  set pointer [get_pins -of_objects [get_cells {u_arbiter.after_last*}] -filter "name == D"]
  set read [get_pins -of_objects [get_cells {u_config.ack_rdata\[0\]* u_config.ack_rdata\[1\]*}] -filter "name == D"]
  set addresses [get_cells {u_axi.req_addr*}]
  puts "== $label"
  foreach {name args} [list \
    "arbiter loop, elig" [list -from [get_cells {u_arbiter.elig*}] -to $elig] \
    "arbiter loop, pointer" [list -to $pointer] \
    "through grant_vec" [list -through [get_nets {u_arbiter.grant_vec*}]] \
    "ID read, bits 0 and 1" [list -from $addresses -to $read] \
    "from the AXI address" [list -from $addresses]] {
    set paths [find_timing_paths -scenes slow -path_delay max {*}$args -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
      error "estimate: no path for $name"
    }
    set path [lindex $paths 0]
    dict set slacks $name [get_property $path slack]
    puts [format "%-24s %+.3f ns  %s -> %s" $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  foreach {name pins} [list "hold, pointer" $pointer "hold, elig" [get_pins -of_objects [get_cells {u_arbiter.elig*}] -filter "name == D"]] {
    set path [lindex [find_timing_paths -scenes fast -path_delay min -to $pins -sort_by_slack -group_path_count 1] 0]
    puts [format "%-24s %+.3f ns  %s -> %s" "$name, fast" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  report_worst_slack -max
  report_worst_slack -min
  return $slacks
}

# Touched nets estimated, the rest routed
estimate_parasitics -placement
read_spef $eco_results/estimate_routed.spef
report_parasitic_annotation
set estimate [report_loop "touched nets estimated, other nets extracted"]
report_checks -scenes slow -path_delay max -from [get_cells {u_arbiter.elig*}] \
  -to [get_pins -of_objects [get_cells {u_arbiter.elig* u_arbiter.after_last*}] -filter "name == D"] \
  -format full_clock_expanded -fields {cap slew fanout} -digits 3
report_checks -scenes slow -path_delay max -to [get_pins -of_objects [get_cells {u_arbiter.after_last*}] -filter "name == D"] \
  -fields {cap slew fanout} -digits 3
report_checks -scenes slow -path_delay max -from [get_cells {u_axi.req_addr*}] \
  -to [get_pins -of_objects [get_cells {u_config.ack_rdata\[1\]*}] -filter "name == D"] -fields {cap slew fanout} -digits 3

# Every net estimated
estimate_parasitics -placement
report_loop "every net estimated from the places"

# The second stepping's flow read its loop 0.31 ns better than sign-off,
# so the loop is routed only with that much left in this estimate.
set loop_margin 0.31
set short {}
foreach name {"arbiter loop, elig" "arbiter loop, pointer"} {
  if {[dict get $estimate $name] < $loop_margin} {
    lappend short $name
  }
}
if {[llength $short]} {
  error "estimate: less than $loop_margin ns left on: [join $short {, }]"
}
puts "estimate: the loop leaves at least $loop_margin ns on elig and on the pointer"
