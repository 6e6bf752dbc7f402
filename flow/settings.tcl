# Layout settings of pot_trigger, by stage

# Design
# The technology, cells and RC values come from the flow scripts' platform,
# as sign-off reads them. The 2P SRAM is in the kit alone.
set design pot_trigger
set results build/pot_trigger

# The low-power derivative runs the same stages in a folder of its own.
if {[info exists ::env(FLOW_RESULTS)]} {
  set results $::env(FLOW_RESULTS)
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_cells {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}
set corners {slow fast}
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corner_names {slow slow_1p08V_125C fast fast_1p32V_m55C}

# Floorplan
# The core holds the scan-inserted cells and the SRAMs at 61.7% and 1.6:1,
# and the die adds some 20 um on each side.
set die_width 2936.00
set die_height 1852.20
set core_margin 20.0
set macro_halo 10.0
set macro_gap 4.0
set trunk_gap 40.0

# The channel between the history SRAMs holds their capture registers and
# the shower's window compares. At 80 um these spilled north of the upper
# SRAM, and their wires led round it.
set history_channel 160.0
set capture_depth 20.0
set pin_edge_blockage 15.0
set pin_edge_density 40
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Power grid
set rail_width 0.44
set strap_width 2.2
set core_strap_pitch 37.8
set metal5_strap_pitch 75.6
set upright_macro_strap_pitch 20.0
set macro_grid_halo 2.0

# Scan
set scan_chains 16
set axi_scan_chain 15

# Placement
# Repair uses no scan flop or clock gate of its own, and none of the cells
# that the scan and synthesis steps keep out.
set place_density 0.70
if {[info exists ::env(PLACE_DENSITY)]} {
  set place_density $::env(PLACE_DENSITY)
}
set arbiter_density 0.60
set layer_adjustment 0.3
set dont_use {
  sg13g2_sdf*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_dfrbp_2
  sg13g2_dlh*
  sg13g2_dll*
  sg13g2_ebufn*
  sg13g2_einvn*
  sg13g2_sighold
}

# Routing
# Metal1 carries the rails and the cells' own pins, so signal routes start
# on Metal2. TopMetal1 holds the block's grid and TopMetal2 is the chip's.
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
