# A stage script of the released flow (FLOW_SCRIPT), run for the eight-slice derivative on the updated kit. The
# released stage scripts load flow/common.tcl first; here it is loaded once, through derivative_kit.tcl, so that
# the updated kit's Liberty, don't-use list and RC values stand in place of the installed kit's. The route
# stages that start the router again in a session of their own (reroute.tcl, hold_route.tcl) load the installed
# kit there, which only routes: no timing is read in that session.
source flow/derivative_kit.tcl
rename source released_source
proc source {file args} {
  if {$file eq "flow/common.tcl"} {
    return
  }
  uplevel 1 [list released_source $file {*}$args]
}
released_source $::env(FLOW_SCRIPT)
