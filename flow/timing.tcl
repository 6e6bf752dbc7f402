# Timing behind the clock tree
set ::clock_tree_built 1
read_sdc constraints/pot_trigger.sdc
set_propagated_clock [all_clocks]

# SRAM hold margin
# The SRAMs' address, data and mask pins need up to 1.09 ns of hold at the
# slow corner, and 0.03 ns of margin there left nothing at sign-off. Their
# clock pins therefore carry more hold uncertainty in the layout flow than
# the constraints give.
set sram_clock_pins {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  lappend sram_clock_pins {*}[get_pins -of_objects $cell -filter "name =~ ?_CLK"]
}
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins
