# Worst paths by class on a sign-off run's layout, parasitics and constraints
# Run in OpenROAD with SIGNOFF_OUT set to the run's folder and PATH_CORNER to
# slow or fast. Setup classes are read at the slow corner, hold classes at
# the fast one.
set run $::env(SIGNOFF_OUT)
set corner $::env(PATH_CORNER)
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set name [dict get $corner_names $corner]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_cells {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

read_liberty $platform/lib/sg13g2_stdcell_$name.lib
foreach cell $macro_cells {
  read_liberty $sram_views/lib/${cell}_[dict get $sram_corner_names $corner].lib
}
read_db $run/layout/final.odb
read_spef $run/parasitics/$name.spef
# The run writes its constraints with loads in fF.
set_cmd_units -capacitance fF
read_sdc $run/timing/func/$name/effective.sdc

proc worst {label args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts [format "%-22s none" $label]
    return
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "%-22s %+.3f ns  %s -> %s" $label [get_property $path slack] $start $end]
}

set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && name !~ *CLK"]
# Scan ports carry shift-mode paths, which the func mode does not time.
set inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|axi_clk|scan_.*|test_mode)$} [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend outputs $port
  }
}

# Clock gates' enables, and the fitter's path from its coefficient SRAMs'
# capture registers into sum_part
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*" *] -filter "name == GATE"]
set coefficient_reads [get_cells -quiet u_fitter.g_bank*.u_sram.read_data*]
set sums [get_cells -quiet u_fitter.sum_part*]

# The lane pointer of the round-robin rule closes the arbiter loop too, and
# the ID register's bits 0 and 1 move with the revision byte. Revisions
# without the pointer report none for it.
set loop [get_cells u_arbiter.elig*]
set pointer [get_cells -quiet u_arbiter.after_last*]
set id_bits {}
foreach cell [get_cells -quiet u_config.ack_rdata*] {
  if {[regexp {ack_rdata\[[01]\]} [get_full_name $cell]]} {
    lappend id_bits $cell
  }
}

puts "corner $corner ($name), $run"
if {$corner eq "slow"} {
  worst "SRAM read" -path_delay max -from $sram_outputs
  worst "arbiter loop" -path_delay max -from [concat $loop $pointer] -to $loop
  if {[llength $pointer]} {
    worst "arbiter pointer" -path_delay max -from [concat $loop $pointer] -to $pointer
  } else {
    puts [format "%-22s none" "arbiter pointer"]
  }
  worst "ID read" -path_delay max -from [get_cells u_axi.req_addr*] -to $id_bits
  worst "input ports" -path_delay max -from $inputs
  worst "output ports" -path_delay max -to $outputs
  worst "reset recovery" -path_delay max -path_group asynchronous
  worst "fitter read to sum" -path_delay max -from $coefficient_reads -to $sums
  worst "gate enables" -path_delay max -to $gate_enables
  worst "any setup" -path_delay max -to [concat [all_registers -data_pins] $sram_inputs $outputs]
} else {
  worst "hold into SRAMs" -path_delay min -to $sram_inputs
  worst "hold, input ports" -path_delay min -from $inputs
  worst "reset removal" -path_delay min -path_group asynchronous
  worst "hold, gate enables" -path_delay min -to $gate_enables
  if {[llength $pointer]} {
    worst "hold, arbiter pointer" -path_delay min -to $pointer
  } else {
    puts [format "%-22s none" "hold, arbiter pointer"]
  }
  worst "any hold" -path_delay min
}
