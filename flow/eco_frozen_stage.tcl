# A stage script of the frozen flow (FLOW_SCRIPT), run with the updated kit. The stage scripts load
# flow/common.tcl first; here it is loaded once, through eco_common.tcl, so that the updated kit's Liberty,
# wire parasitics and don't-use list stand in place of the installed kit's.
source flow/eco_common.tcl
rename source frozen_flow_source
proc source {file args} {
  if {$file eq "flow/common.tcl"} {
    return
  }
  uplevel 1 [list frozen_flow_source $file {*}$args]
}
frozen_flow_source $::env(FLOW_SCRIPT)
