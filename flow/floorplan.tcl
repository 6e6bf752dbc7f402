# Floorplan
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
  read_lef $sram_views/lef/$cell.lef
}
source flow/libraries.tcl
read_verilog $results/synth.v
link_design $design
read_sdc constraints/pot_trigger.sdc
source $platform/setRC.tcl

# Outline
# The core starts on the site grid and on a row boundary.
set site_width 0.48
set row_height 3.78
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + floor(($die_width - 2 * $core_x0) / $site_width) * $site_width}]
set core_y1 [expr {$core_y0 + floor(($die_height - 2 * $core_y0) / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks
# Pitches on the cells' own grid, which the platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros by role
set block [ord::get_db_block]
set hit_buffers {}
set stores {}
set coefficients {}
set histories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set cell [$master getName]
  if {$cell eq "RM_IHPSG13_2P_256x32_c2_bm_bist" && [regexp {^(?:u_plane|g_plane\\?\[)([0-5])} $name -> plane]} {
    if {[regexp {hit|buffer} $name]} {
      dict set hit_buffers $plane $inst
    } else {
      dict set stores $plane $inst
    }
  } elseif {$cell eq "RM_IHPSG13_1P_64x64_c2_bm_bist" && [string match u_fitter* $name]} {
    lappend coefficients $inst
  } elseif {$cell eq "RM_IHPSG13_1P_256x64_c2_bm_bist" && [string match u_shower* $name]} {
    lappend histories $inst
  } else {
    error "macro $name ($cell) has no place in the floorplan"
  }
}
if {[dict size $hit_buffers] != 6 || [dict size $stores] != 6 || [llength $coefficients] != 3 || [llength $histories] != 2} {
  error "expected 6 hit buffers, 6 cluster stores, 3 coefficient and 2 history SRAMs"
}
set coefficients [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $coefficients]
set histories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $histories]

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# South band
# Each plane's slice holds its hit buffer on the west and its cluster store
# on the east, both turned so that their pin edges face the channel between
# them. The backs of neighbouring slices meet, but for the clock trunk's gap
# between planes 2 and 3.
set micron [$block getDbUnitsPerMicron]
set sram_2p_side [expr {[[[lindex [dict values $hit_buffers] 0] getMaster] getHeight] / double($micron)}]
set slice_width [expr {floor(($core_x1 - $core_x0 - $trunk_gap) / 6 / $site_width) * $site_width}]
set channels {}
for {set plane 0} {$plane < 6} {incr plane} {
  set slice_x [expr {$core_x0 + $plane * $slice_width + ($plane >= 3 ? $trunk_gap : 0)}]
  set store_x [expr {$slice_x + $slice_width - $macro_gap - $sram_2p_side}]
  place_at [dict get $hit_buffers $plane] $slice_x $core_y0 R90
  place_at [dict get $stores $plane] $store_x $core_y0 R270
  lappend channels [list [expr {$slice_x + $sram_2p_side}] $store_x]
}
set trunk_x0 [expr {$core_x0 + 3 * $slice_width - $macro_gap}]
set trunk_x1 [expr {$core_x0 + 3 * $slice_width + $trunk_gap}]
set south_top [expr {$core_y0 + [[[lindex [dict values $hit_buffers] 0] getMaster] getWidth] / double($micron)}]

# North band
# The coefficient SRAMs sit upright along the north edge from the west, pins
# facing south over the fitter. The trigger pins take the rest of the edge.
set x $core_x0
foreach inst $coefficients {
  set width [expr {[[$inst getMaster] getWidth] / double($micron)}]
  set height [expr {[[$inst getMaster] getHeight] / double($micron)}]
  place_at $inst $x [expr {$core_y1 - $height}] R0
  set x [expr {$x + $width + $macro_gap}]
}
set north_end [expr {$x - $macro_gap}]
set north_bottom [expr {$core_y1 - $height}]

# East side
# The history SRAMs stand against the east edge just above the south band,
# the lower one mirrored, so that both pin edges face the shower unit
# between them.
set width [expr {[[[lindex $histories 0] getMaster] getWidth] / double($micron)}]
set height [expr {[[[lindex $histories 0] getMaster] getHeight] / double($micron)}]
set history_x [expr {$core_x1 - $width}]
set history_y [expr {$south_top + 2 * $macro_halo}]
place_at [lindex $histories 0] $history_x $history_y MX
place_at [lindex $histories 1] $history_x [expr {$history_y + $height + $history_channel}] R0
set east_top [expr {$history_y + 2 * $height + $history_channel}]

# Keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Partly blocked rows along each pin edge leave room for the pin escapes.
# They start behind the strip in which placement sets the read data capture
# registers.
foreach inst [concat [dict values $hit_buffers] [dict values $stores] $coefficients $histories] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($micron)}]
  set y0 [expr {[$box yMin] / double($micron)}]
  set x1 [expr {[$box xMax] / double($micron)}]
  set y1 [expr {[$box yMax] / double($micron)}]
  set near [expr {$macro_halo + $capture_depth}]
  set far [expr {$near + $pin_edge_blockage}]
  switch [$inst getOrient] {
    R90 { set area [list [expr {$x1 + $near}] $y0 [expr {$x1 + $far}] $y1] }
    R270 { set area [list [expr {$x0 - $far}] $y0 [expr {$x0 - $near}] $y1] }
    MX { set area [list $x0 [expr {$y1 + $near}] $x1 [expr {$y1 + $far}]] }
    R0 { set area [list $x0 [expr {$y0 - $far}] $x1 [expr {$y0 - $near}]] }
  }
  set blockage [odb::dbBlockage_create $block {*}[lmap value $area { expr {round($value * $micron)} }]]
  $blockage setMaxDensity $pin_edge_density
}

# Pins
# Each hit port enters its own slice's channel, in plane order from the
# west. clk and rst_n come up the clock trunk's gap.
for {set plane 0} {$plane < 6} {incr plane} {
  lassign [lindex $channels $plane] x0 x1
  set names {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "hit${plane}_data\[$bit\]"
  }
  lappend names hit${plane}_valid hit${plane}_ready
  set_io_pin_constraint -region bottom:[expr {$x0 + $macro_halo}]-[expr {$x1 - $macro_halo}] \
    -pin_names $names -group -order
}
set_io_pin_constraint -region bottom:$trunk_x0-$trunk_x1 -pin_names {clk rst_n}

set trig_names {trig_valid trig_ready}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend trig_names "trig_data\[$bit\]"
}
set_io_pin_constraint -region top:[expr {$north_end + 2 * $macro_halo}]-[expr {$core_x1 - $macro_halo}] \
  -pin_names $trig_names

set axi_names [concat {axi_clk axi_rst_n} [lmap port [get_ports s_axi_*] { get_name $port }]]
set_io_pin_constraint -region right:[expr {$east_top + 2 * $macro_halo}]-[expr {$core_y1 - $macro_halo}] \
  -pin_names $axi_names

set test_names {scan_en test_mode}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend test_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -region left:[expr {$south_top + 2 * $macro_halo}]-[expr {$north_bottom - 2 * $macro_halo}] \
  -pin_names $test_names -group -order

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

report_design_area
write_db $results/floorplan.odb
write_def $results/floorplan.def
