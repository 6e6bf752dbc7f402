# Power grid
source flow/settings.tcl
read_db $results/scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The vertical TopMetal1 straps carry the block's supply pins. Their pitch
# puts at least three pairs over each turned SRAM.
set half_pitch [expr {$core_strap_pitch / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# Each Metal5 strap runs along the middle of a row, clear of both rails,
# because a strap above a rail hides that rail from its via stacks to
# TopMetal1.
set row_height 3.78
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch $metal5_strap_pitch \
  -offset [expr {4.5 * $row_height}] -spacing [expr {9 * $row_height - $strap_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $core_strap_pitch \
  -offset [expr {$half_pitch / 2}] -spacing [expr {$half_pitch - $strap_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Turned SRAMs
# On their side the 2P macros' Metal4 bars run east to west, along Metal5,
# so the TopMetal1 straps above reach them through via stacks.
define_pdn_grid -name turned_sram -macro -cells {RM_IHPSG13_2P_.*} -orient {R90 R270 MXR90 MYR90} \
  -halo $macro_grid_halo -grid_over_boundary
add_pdn_connect -grid turned_sram -layers {Metal4 TopMetal1}

# Upright SRAMs
# Their Metal4 bars stand north to south, so short Metal5 straps cross them
# and meet the TopMetal1 straps above.
define_pdn_grid -name upright_sram -macro -cells {RM_IHPSG13_1P_.*} -orient {R0 R180 MX MY} \
  -halo $macro_grid_halo -grid_over_boundary
add_pdn_stripe -grid upright_sram -layer Metal5 -width $strap_width -pitch $upright_macro_strap_pitch \
  -offset [expr {$upright_macro_strap_pitch / 4}] -spacing [expr {$upright_macro_strap_pitch / 2 - $strap_width}]
add_pdn_connect -grid upright_sram -layers {Metal4 Metal5}
add_pdn_connect -grid upright_sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $results/pdn.odb
write_def $results/pdn.def
