name,figure,value
dalton_pol,bench_color_latency_cycles,9
dalton_pol,bench_cycles,58162
dalton_pol,bench_desc_rate_mps,450
dalton_pol,bench_grant_gbps,230.4
dalton_pol,cell_area_um2,2441.74
dalton_pol,core_area_um2,116589
dalton_pol,die_area_um2,118159
dalton_pol,excepted_endpoints,3186
dalton_pol,exceptions,10
dalton_pol,hold_slack_ns,0.009875
dalton_pol,max_delays_ns,1.111
dalton_pol,period_ns,1.111
dalton_pol,power_mw,263.531
dalton_pol,setup_slack_ns,0.021147
dalton_pol,synth_cells,11253
dalton_pol,timed_endpoints,15068
dalton_pol,wire_length_um,345324
dalton_pol8,bench_color_latency_cycles,9
dalton_pol8,bench_cycles,59597
dalton_pol8,bench_desc_rate_mps,450
dalton_pol8,bench_grant_gbps,230.4
dalton_pol8,cell_area_um2,2897.54
dalton_pol8,core_area_um2,155068
dalton_pol8,die_area_um2,156889
dalton_pol8,excepted_endpoints,3526
dalton_pol8,exceptions,10
dalton_pol8,hold_slack_ns,0.010893
dalton_pol8,max_delays_ns,1.111
dalton_pol8,period_ns,1.111
dalton_pol8,power_mw,354.26
dalton_pol8,setup_slack_ns,0.022182
dalton_pol8,synth_cells,12631
dalton_pol8,timed_endpoints,17074
dalton_pol8,wire_length_um,492066
dalton_pol_eco,bench_color_latency_cycles,9
dalton_pol_eco,bench_cycles,15891
dalton_pol_eco,bench_desc_rate_mps,450
dalton_pol_eco,bench_grant_gbps,230.4
dalton_pol_eco,cell_area_um2,2472.94
dalton_pol_eco,core_area_um2,117009
dalton_pol_eco,die_area_um2,118583
dalton_pol_eco,excepted_endpoints,3178
dalton_pol_eco,exceptions,10
dalton_pol_eco,hold_slack_ns,0.011841
dalton_pol_eco,max_delays_ns,1.111
dalton_pol_eco,period_ns,1.111
dalton_pol_eco,power_mw,247.013
dalton_pol_eco,setup_slack_ns,0.002315
dalton_pol_eco,synth_cells,11276
dalton_pol_eco,timed_endpoints,15060
dalton_pol_eco,wire_length_um,348629
pol_slice,bench_color_latency_cycles,9
pol_slice,bench_cycles,58162
pol_slice,bench_desc_rate_mps,450
pol_slice,bench_grant_gbps,230.4
pol_slice,cell_area_um2,4601.38
pol_slice,core_area_um2,14071.4
pol_slice,die_area_um2,14599.9
pol_slice,excepted_endpoints,0
pol_slice,exceptions,4
pol_slice,hold_slack_ns,0.007319
pol_slice,period_ns,1.111
pol_slice,power_mw,43.0918
pol_slice,setup_slack_ns,0.018863
pol_slice,synth_cells,31801
pol_slice,timed_endpoints,19998
pol_slice,wire_length_um,252255
pol_slice8,bench_color_latency_cycles,9
pol_slice8,bench_cycles,58162
pol_slice8,bench_desc_rate_mps,450
pol_slice8,bench_grant_gbps,230.4
pol_slice8,cell_area_um2,4799.9
pol_slice8,core_area_um2,14347.6
pol_slice8,die_area_um2,14870.5
pol_slice8,excepted_endpoints,0
pol_slice8,exceptions,4
pol_slice8,hold_slack_ns,0.009868
pol_slice8,period_ns,1.111
pol_slice8,power_mw,43.5457
pol_slice8,setup_slack_ns,0.003824
pol_slice8,synth_cells,33718
pol_slice8,timed_endpoints,19998
pol_slice8,wire_length_um,234643
pol_slice_eco,bench_color_latency_cycles,9
pol_slice_eco,bench_cycles,58162
pol_slice_eco,bench_desc_rate_mps,450
pol_slice_eco,bench_grant_gbps,230.4
pol_slice_eco,cell_area_um2,4736.5
pol_slice_eco,core_area_um2,14071.4
pol_slice_eco,die_area_um2,14599.9
pol_slice_eco,excepted_endpoints,0
pol_slice_eco,exceptions,4
pol_slice_eco,hold_slack_ns,0.008352
pol_slice_eco,period_ns,1.111
pol_slice_eco,power_mw,43.3069
pol_slice_eco,setup_slack_ns,0.012439
pol_slice_eco,synth_cells,31801
pol_slice_eco,timed_endpoints,19998
pol_slice_eco,wire_length_um,253726
