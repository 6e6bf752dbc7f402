# Picture of the arbiter fence with the nets of a metal-only change
source flow/settings.tcl
set def_file $::env(LAYOUT_DEF)
set png_file $::env(LAYOUT_PNG)
set net_file $::env(FENCE_NETS)

read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
  read_lef $sram_views/lef/$cell.lef
}
read_def $def_file

# Fence outline from the database, with a margin for the reserve islands
set block [ord::get_db_block]
set region [$block findRegion arbiter]
if {$region == "NULL"} {
  error "no region named arbiter in $def_file"
}
set box [lindex [$region getBoundaries] 0]
set units [$block getDbUnitsPerMicron]
set margin 60.0
set area [list [expr {[$box xMin] / double($units) - $margin}] [expr {[$box yMin] / double($units) - $margin}] \
  [expr {[$box xMax] / double($units) + $margin}] [expr {[$box yMax] / double($units) + $margin}]]

# Changed nets in one highlight group
set count 0
set handle [open $net_file]
foreach name [split [read $handle] "\n"] {
  set name [string trim $name]
  if {$name == ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net == "NULL"} {
    error "net $name of $net_file is not in $def_file"
  }
  gui::focus_net $net
  incr count
}
close $handle
puts "highlighted $count nets"

# Spare cells and the flops taken from them, over the design's cells
set cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || [string match u_arbiter.after_last* $name]} {
    gui::highlight_inst $name 1
    incr cells
  }
}
puts "highlighted $cells spare and taken cells"

save_image -area $area -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/Metal5 false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Instances/StdCells/Combinational false} \
  -display_option {Instances/StdCells/Sequential false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  -display_option {Instances/Physical/Endcap false} \
  -display_option {Instances/Physical/Other false} \
  $png_file

# The viewer stays open after a script unless told to leave
exit
