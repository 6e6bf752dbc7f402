# gatesyn script: synthesis of a changed copy, built like the base revision
# Words: the folder of the base revision's records, then as tools/synth.tcl.
# Operators and module borders that the change leaves alone come out as in
# the base netlist, so the ECO's netlist can be proved against this one.
set records [lindex $argv 0]
set argv [lrange $argv 1 end]
rename synthesize synthesize_alone
proc synthesize {args} {
  synthesize_alone {*}$args -like $::records/choices.txt -borders $::records/borders.txt
}
source tools/synth.tcl
write_netlist $out/synth_units.v
report_choices > $out/choices.txt
