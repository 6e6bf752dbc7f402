# Layout picture from a DEF, drawn by OpenROAD's viewer
source flow/settings.tcl
set def_file $::env(LAYOUT_DEF)
set png_file $::env(LAYOUT_PNG)

read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
  read_lef $sram_views/lef/$cell.lef
}
read_def $def_file

# Cells and SRAMs without the power grid
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Misc/Instances/Pins false} \
  $png_file
