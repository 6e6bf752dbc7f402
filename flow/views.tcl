# Hand-off views of a routed revision of the block
# The Liberty model of each corner is written in a session of its own,
# because with several corners loaded a fast view takes slow clock-to-output
# delays and hides hold misses at the chip top. The session without a
# corner writes the abstract, netlist, parasitics and constraints.
source flow/settings.tcl
if {[info exists ::env(VIEW_RESULTS)]} {
  set results $::env(VIEW_RESULTS)
}
set views $results/views
file mkdir $views
read_db $results/[expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "eco"}].odb

# Corner
set view_corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "typ"}]
dict set corner_names typ typ_1p20V_25C
dict set sram_corner_names typ typ_1p20V_25C
set corners [list $view_corner]
source flow/libraries.tcl

# Constraints of the func mode
# The input driving cell is left out, because the timing model would count
# its delay into every arc.
set sdc_file [open constraints/pot_trigger.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
regsub -all -line {^set_driving_cell .*$} $sdc_text {} sdc_text
set view_sdc $results/views_$view_corner.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file $sdc_text
close $sdc_file
set ::MODE func
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
if {[info exists ::env(VIEW_CORNER)]} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  write_timing_model -corner $view_corner -library_name ${design}_$view_corner \
    $views/${design}_$view_corner.lib
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
  write_spef $views/$design.spef
  write_sdc $views/$design.sdc
}
