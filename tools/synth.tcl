# gatesyn script: pot_trigger at the slow corner
# Words: output folder, thread count, then the RTL files with the package first.
set out [lindex $argv 0]
set threads [lindex $argv 1]
set sources [lrange $argv 2 end]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

set_thread_count $threads

# Libraries
# The cells' views are the flow scripts' platform's, which sign-off reads.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram_views/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram_views/lef/$macro.lef
}

# Cells
# Scan flops are left to the scan step, which swaps plain flops for them.
# Clock gates come only from the RTL's wrapper.
set_dont_use {
  sg13g2_sdf*
  sg13g2_lgcp_1
  sg13g2_dfrbp_2
  sg13g2_dlh*
  sg13g2_dll*
  sg13g2_ebufn*
  sg13g2_einvn*
  sg13g2_sighold
}
set_tie_cells -per_port

# Registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units
# The top's units stay apart so that their cells carry the unit's name,
# which the floorplan and placement scripts query.
set_keep_hierarchy {
  plane_slice
  event_control
  seed_unit
  cluster_broadcast
  search_lane
  track_arbiter
  line_fitter
  shower_unit
  trigger_output
  axi_lite_slave
  config_regs
}

read_rtl -top pot_trigger {*}$sources
read_sdc -read_dir /opt/signoff constraints/pot_trigger.sdc

# Kept nets
# The late change taps the arbiter's top and grant vectors.
set_dont_touch [get_nets {u_arbiter/top_vec* u_arbiter/grant_vec*}]
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# The inner stages guide the equivalence check of the netlists.
file delete -force $out/stages
synthesize -effort high -stages $out/stages
write_netlist -flat -paths $out/synth.v

# Reports
report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 10 > $out/synth_timing.rpt

# Cells by unit
set cells {}
set flops {}
set area {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit pot_trigger
  if {[regexp {^([^./]+)[./]} $name -> head]} {
    regsub {\[[0-9]+\]$} $head {} unit
  }
  if {![dict exists $cells $unit]} {
    dict set cells $unit 0
    dict set flops $unit 0
    dict set area $unit 0.0
  }
  dict incr cells $unit
  if {[string match "sg13g2_*df*" [get_property $cell ref_name]]} {
    dict incr flops $unit
  }
  dict set area $unit [expr {[dict get $area $unit] + [get_property $cell area]}]
}

set report [open $out/synth_units.rpt w]
puts $report [format "%-16s %8s %8s %12s" unit cells flops area_um2]
foreach unit [lsort [dict keys $cells]] {
  puts $report [format "%-16s %8d %8d %12.0f" $unit [dict get $cells $unit] [dict get $flops $unit] [dict get $area $unit]]
}
close $report
