# gatesyn script: the base revision's synthesis again, with the records
# that a later synthesis of a changed copy builds like
# Words: as tools/synth.tcl.
source tools/synth.tcl
report_choices > $out/choices.txt
report_borders > $out/borders.txt
write_netlist $out/synth_units.v
