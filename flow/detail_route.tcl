source flow/common.tcl
source flow/report.tcl
load_checkpoint
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# the layers come from set_routing_layers in the checkpoint's setup
detailed_route \
  -output_drc [report_file route_drc.rpt] \
  -droute_end_iter 64 \
  -drc_report_iter_step 5 \
  -verbose 1

# ASAP7 has no antenna rules, so this finds nothing today; it stays so that
# an updated kit with rules is caught
check_antennas

save_checkpoint
