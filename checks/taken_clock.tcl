# Clock arrival of the registers that a metal-only change takes, against the
# arbiter's loop registers (u_arbiter.elig), at the slow corner
source flow/settings.tcl
read_db $::env(CLOCK_LAYOUT)
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/pot_trigger.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(CLOCK_LAYOUT)]_taken_clock.spef
write_spef $spef
read_spef $spef
file delete $spef

set window 0.05

# A register by its instance or output net name, with * as the wildcard
proc plain {name} {
  return [string map {\\ {}} $name]
}
proc name_pattern {pattern} {
  set parts {}
  foreach part [split $pattern *] {
    lappend parts [string map {\\ \\\\ [ \\[ ] \\] . \\. $ \\$ ( \\( ) \\) + \\+ ? \\? ^ \\^ \{ \\\{ \} \\\}} $part]
  }
  return ^[join $parts .*]\$
}

proc arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

set clock_pins [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set clock_pins [plain [get_full_name [$pin instance]]] $pin
}

set loop {}
dict for {name pin} $clock_pins {
  if {[string match {u_arbiter.elig\[*} $name]} {
    set delay [arrival $pin]
    if {$delay ne ""} {
      lappend loop $delay
    }
  }
}
set failed 0
if {![llength $loop]} {
  puts "FAIL no clocked register u_arbiter.elig\[*\]"
  exit 1
}
set earliest [tcl::mathfunc::min {*}$loop]
set latest [tcl::mathfunc::max {*}$loop]
puts [format "loop registers: %d of u_arbiter.elig, clock at %.3f to %.3f ns" [llength $loop] $earliest $latest]

foreach pattern $::env(TAKEN_REGISTERS) {
  set expression [name_pattern $pattern]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain [$inst getName]]
    set output [$inst findITerm Q]
    set net [expr {$output ne "NULL" && [$output getNet] ne "NULL" ? [plain [[$output getNet] getName]] : ""}]
    if {[dict exists $clock_pins $name] && ([regexp $expression $name] || [regexp $expression $net])} {
      lappend found $name
    }
  }
  if {[llength $found] != 1} {
    puts "FAIL $pattern names [llength $found] registers, not one"
    set failed 1
    continue
  }
  set name [lindex $found 0]
  set delay [arrival [dict get $clock_pins $name]]
  if {$delay eq ""} {
    puts "FAIL $name ($pattern) has no clock"
    set failed 1
    continue
  }
  set ok [expr {$delay >= $earliest - $window && $delay <= $latest + $window}]
  puts [format "%s %s clock at %.3f ns, %+.3f ns from the loop registers' range" [expr {$ok ? "ok  " : "FAIL"}] \
    $name $delay [expr {$delay < $earliest ? $delay - $earliest : ($delay > $latest ? $delay - $latest : 0.0)}]]
  if {!$ok} {
    set failed 1
  }
}

if {$failed} {
  puts "taken clock: FAIL"
  exit 1
}
puts [format "taken clock: PASS, within %.2f ns of the loop registers" $window]
