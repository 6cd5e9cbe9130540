source flow/common.tcl
load_checkpoint

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect
report_design_area

save_checkpoint
