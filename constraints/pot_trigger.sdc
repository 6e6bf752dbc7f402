# Constraints of pot_trigger in the func and shift modes and in the layout flow

# Mode
# Sign-off sets MODE to func or shift. The layout flow leaves it unset and
# keeps scan_en free, so that the shift paths get their hold repair there.
set mode flow
if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}

set core_period 6.666
set axi_period 13.332
if {$mode eq "shift"} {
  set core_period 40.0
  set axi_period 40.0
}

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# AXI clock
# axi_clk is clk divided by two outside the block, with its rising edges on
# every other rising edge of clk, so both are created with their first rising
# edge at 0 and every path between them is timed as a synchronous path.
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

# Margins
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The top may deliver axi_clk up to 0.1 ns before or after clk at the pins.
# Paths between the two clocks take that offset on top of their uncertainty,
# both ways and for setup and hold alike, so that they are timed over the
# whole range. Paths within one clock, the ports included, don't see it.
set clock_offset 0.1
foreach {from to} {clk axi_clk axi_clk clk} {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {0.2 + $clock_offset}]
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {0.05 + $clock_offset}]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Test pins
set test_level [expr {$mode eq "shift" ? 1 : 0}]

# test_mode bypasses the reset synchronizers and is high only in shift.
set_case_analysis $test_level [get_ports test_mode]

# scan_en follows the mode in sign-off. The layout flow leaves it free and
# times it as a port of clk, so that its tree meets the core period.
if {$mode ne "flow"} {
  set_case_analysis $test_level [get_ports scan_en]
}

# Port budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]

# Hit ports
set hit_inputs [get_ports {hit*_data[*] hit*_valid}]
set hit_outputs [get_ports hit*_ready]
set_input_delay {*}$core_edge -max 2.7 $hit_inputs
set_input_delay {*}$core_edge -min 0.0 $hit_inputs
set_output_delay {*}$core_edge -max 2.7 $hit_outputs
set_output_delay {*}$core_edge -min 0.0 $hit_outputs

# Trigger port
set trig_inputs [get_ports trig_ready]
set trig_outputs [get_ports {trig_data[*] trig_valid}]
set_input_delay {*}$core_edge -max 3.3 $trig_inputs
set_input_delay {*}$core_edge -min 0.0 $trig_inputs
set_output_delay {*}$core_edge -max 3.3 $trig_outputs
set_output_delay {*}$core_edge -min 0.0 $trig_outputs

# AXI4-Lite port
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_edge -max 6.0 $axi_inputs
set_input_delay {*}$axi_edge -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge -max 6.0 $axi_outputs
set_output_delay {*}$axi_edge -min 0.0 $axi_outputs

# Scan ports
# The tester's pins have no budget of their own, so they take the hit ports'
# share of the period. Chain 15 runs on axi_clk, the other chains on clk.
set test_delay [expr {0.4 * $core_period}]
set core_scan_inputs {scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max $test_delay [get_ports $core_scan_inputs]
set_input_delay {*}$core_edge -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_edge -max $test_delay [get_ports $core_scan_outputs]
set_output_delay {*}$core_edge -min 0.0 [get_ports $core_scan_outputs]
set_input_delay {*}$axi_edge -max $test_delay [get_ports {scan_in[15]}]
set_input_delay {*}$axi_edge -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_edge -max $test_delay [get_ports {scan_out[15]}]
set_output_delay {*}$axi_edge -min 0.0 [get_ports {scan_out[15]}]

# Reset pins
# rst_n and axi_rst_n are asynchronous and each enters a two-stage
# synchronizer on its own clock. A bound of half the core period keeps the
# wire to the first stage short. The bound ends at registers, so that it
# leaves out the wires to the test bypass at each unit's reset stage, which
# stand still outside shift. In shift the pins reach every register through
# the bypass while the tester holds them still.
set_max_delay [expr {$core_period / 2}] -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}] -to [all_clocks]

# The synchronizers take the reset pins at any time, so they have no hold
# requirement.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
