source flow/common.tcl
source flow/view.tcl
