# times in ps, capacitance in fF

source /opt/signoff/sdc.tcl

# the sign-off run names the mode; the flow passes SDC_MODE=flow
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}
if {$mode ni {func shift flow}} {
  error "dalton_pol.sdc: unknown mode $mode"
}

# clocks
set core_period [expr {$mode eq "shift" ? 10000 : 1111}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have only a typical Liberty view, so they take 10% instead of 5%;
# they are seen only when the slices are read flat
set typical_only [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram_256x64}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# test pins
# functional mode holds scan shift off and the clock gates under their own enables
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
# shift mode shifts every chain with every clock gate open
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]
set shift [expr {$mode eq "shift"}]

# The reference register that at_mean_arrival picks moves with the corners loaded and with the sinks counted:
# run T10's worst input hold path read +2.6 ps in its sign-off run, -3.0 ps in flat timing (the slices'
# registers counted) and -9.1 ps with the fast corner alone. So the flow repairs the hold side of every input
# with 15 ps to spare; sign-off's modes keep the budget's 0.
set input_min [expr {$mode eq "flow" ? -15 : 0}]

# descriptors and colors
set descriptor_budget [expr {$shift ? 4000 : 500}]
set_input_delay {*}$core_reference -max $descriptor_budget [get_ports {desc_valid[*] desc_data[*]}]
set_input_delay {*}$core_reference -min $input_min [get_ports {desc_valid[*] desc_data[*]}]
set_output_delay {*}$core_reference -max $descriptor_budget [get_ports {desc_ready[*] color_valid[*] color_data[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {desc_ready[*] color_valid[*] color_data[*]}]

# grants and slot pulses
set mapper_input_budget [expr {$shift ? 4000 : 555}]
set mapper_output_budget [expr {$shift ? 4000 : 445}]
set_input_delay {*}$core_reference -max $mapper_input_budget [get_ports {grant_ready[*] slot_pulse[*]}]
set_input_delay {*}$core_reference -min $input_min [get_ports {grant_ready[*] slot_pulse[*]}]
set_output_delay {*}$core_reference -max $mapper_output_budget [get_ports {grant_valid[*] grant_data[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {grant_valid[*] grant_data[*]}]

# time base
set_output_delay {*}$core_reference -max $descriptor_budget [get_ports {time_value[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {time_value[*]}]

# ring
set_input_delay {*}$ring_reference -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_reference -min $input_min [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_reference -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan
# chains 0 to 34 shift on core_clk and chain 35 holds the ring_clk registers
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set ring_scan_in [get_ports {scan_in[35]}]
set ring_scan_out [get_ports {scan_out[35]}]
set test_input_budget [expr {$shift ? 4000 : 555}]
set test_output_budget [expr {$shift ? 4000 : 500}]
set_input_delay {*}$core_reference -max $test_input_budget $core_scan_in
set_input_delay {*}$core_reference -min $input_min $core_scan_in
set_input_delay {*}$ring_reference -max $test_input_budget $ring_scan_in
set_input_delay {*}$ring_reference -min $input_min $ring_scan_in
set_output_delay {*}$core_reference -max $test_output_budget $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out
set_output_delay {*}$ring_reference -max $test_output_budget $ring_scan_out
set_output_delay {*}$ring_reference -min 0 $ring_scan_out
# the flow leaves scan_en and test_mode free only to repair hold on the shift
# paths at the functional clock, so there they enter at the clock edge
set test_budget [expr {$mode eq "flow" ? 0 : $test_input_budget}]
set_input_delay {*}$core_reference -max $test_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core_reference -min $input_min [get_ports {scan_en test_mode}]

# resets
set_input_delay {*}$core_reference 0 [get_ports core_rst_n]
set_input_delay {*}$ring_reference 0 [get_ports ring_rst_n]
# both resets are asserted asynchronously and released through a synchronizer
# in each domain, so they are bounded to one core period and carry no hold check
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# crossings
# core_clk and ring_clk are asynchronous and meet only in synchronizers and
# Gray-pointer FIFOs, so each direction is bounded to one core period
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the synchronizers resolve the hold side of every crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
