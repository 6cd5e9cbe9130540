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
  error "pol_slice.sdc: unknown mode $mode"
}

# core_clk
set core_period [expr {$mode eq "shift" ? 10000 : 1111}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have only a typical Liberty view, so they take 10% instead of 5%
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
# the timing views are written without a driving cell, because write_timing_model
# would count the driver on core_clk into every arc of the view
if {![info exists ::env(VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# every port is registered at the slice edge and faces a top register across
# up to 350 um of spine, so the top keeps 800 ps of the period and the slice
# keeps the rest for its pin-to-register and register-to-pin paths
set core_reference [at_mean_arrival core_clk]
set port_budget [expr {$mode eq "shift" ? 5000 : 800}]

# descriptors and colors
set_input_delay {*}$core_reference -max $port_budget [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_reference -max $port_budget [get_ports {desc_ready color_valid color_data[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {desc_ready color_valid color_data[*]}]

# grants and slot pulses
set_input_delay {*}$core_reference -max $port_budget [get_ports {grant_ready slot_pulse}]
set_input_delay {*}$core_reference -min 0 [get_ports {grant_ready slot_pulse}]
set_output_delay {*}$core_reference -max $port_budget [get_ports {grant_valid grant_data[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {grant_valid grant_data[*]}]

# register bus, tick and reset
set register_inputs [get_ports {reg_req_valid reg_req_write reg_req_addr[*] reg_req_wdata[*] time_now[*] core_rst_n}]
set_input_delay {*}$core_reference -max $port_budget $register_inputs
set_input_delay {*}$core_reference -min 0 $register_inputs
set_output_delay {*}$core_reference -max $port_budget [get_ports {reg_resp_valid reg_resp_rdata[*] reg_ready}]
set_output_delay {*}$core_reference -min 0 [get_ports {reg_resp_valid reg_resp_rdata[*] reg_ready}]

# scan
# the flow leaves scan_en and test_mode free only to repair hold on the shift
# paths at the functional clock, so there they enter at the clock edge
set test_budget [expr {$mode eq "flow" ? 0 : $port_budget}]
set_input_delay {*}$core_reference -max $test_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_reference -max $port_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[*]}]
