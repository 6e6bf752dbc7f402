# Bad inputs for the checks that leave the spares out by name
# SPARE_FAULT spare_renamed takes the spare_ prefix off a spare flop, and
# design_renamed gives a design flop of the arbiter a spare's name. The copy
# is written as a database, DEF and netlist, with the slack lines and the
# timer's setup check in this log, as the final stage writes them.
source flow/settings.tcl
source flow/settings_route.tcl
set fault $::env(SPARE_FAULT)
set target $::env(FAULT_RESULTS)/$fault

read_db $::env(FAULT_LAYOUT)
source flow/libraries.tcl
source flow/timing.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]

# Renamed flop
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
switch $fault {
  spare_renamed {
    set old [lindex [lsort [lsearch -all -inline $flops spare_*]] 0]
    set new [string range $old [string length spare_] end]
  }
  design_renamed {
    set old [lindex [lsort [lsearch -all -inline $flops u_arbiter.*]] 0]
    set new spare_arbiter9_flop0
  }
  default {
    error "SPARE_FAULT is spare_renamed or design_renamed, not $fault"
  }
}
if {$old eq "" || [$block findInst $new] ne "NULL"} {
  error "$fault: nothing to rename, or $new exists"
}
[$block findInst $old] rename $new
puts "renamed $old to $new"

# Timing as the final stage reports it
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
check_setup -verbose

write_db $target.odb
write_def $target.def
write_verilog $target.v
