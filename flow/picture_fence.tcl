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

save_image -area $area -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/Metal5 false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Names false} \
  $png_file
