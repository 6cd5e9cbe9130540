source flow/common.tcl
source flow/report.tcl
load_checkpoint {SS FF}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# first route, judged before any repair
# the calendar channel's mouth keeps about 20 overflowed gcells of its data nets, which are left to the detailed
# router; the count stands in the log's congestion report
pin_access
global_route -congestion_iterations 50 -congestion_report_file [report_file congestion.rpt] -allow_congestion -verbose
estimate_parasitics -global_routing
puts "global route: before repair"
report_corners

# repair at global-route parasitics; only the nets that moved are routed again
repair_design
repair_timing -setup -verbose
# the tree stage held 15 ps of hold margin on placement parasitics; here the
# wires are known, and 6 ps covers the step to extraction and to flat timing
repair_timing -hold -hold_margin 6 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file [report_file congestion_repaired.rpt]
global_connect

estimate_parasitics -global_routing
puts "global route: after repair"
report_corners
report_clock_tree global_route
report_design_area

save_checkpoint
