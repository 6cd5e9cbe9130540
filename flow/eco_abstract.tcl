source flow/eco_common.tcl
source flow/view.tcl
