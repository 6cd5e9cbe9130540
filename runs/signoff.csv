name,figure,value
pol_slice,bench_color_latency_cycles,9
pol_slice,bench_cycles,15891
pol_slice,bench_desc_rate_mps,450
pol_slice,bench_grant_gbps,230.4
pol_slice,cell_area_um2,4818.82
pol_slice,core_area_um2,14128.5
pol_slice,die_area_um2,14658.3
pol_slice,excepted_endpoints,0
pol_slice,exceptions,4
pol_slice,hold_slack_ns,0.003165
pol_slice,period_ns,1.111
pol_slice,power_mw,40.4017
pol_slice,setup_slack_ns,-0.037618
pol_slice,synth_cells,32068
pol_slice,timed_endpoints,20010
pol_slice,wire_length_um,292997
