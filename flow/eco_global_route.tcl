source flow/eco_common.tcl
source flow/report.tcl
load_checkpoint {SS FF}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Every signal net is routed again from a clean start, as in the frozen flow. The replace stage changes the
# pins of thousands of nets (4,282 cells on run S14), and an incremental route of those beside the frozen
# wires took a 33-pin net from 65 um to 353 um and put 949 ps of slew on it (run K1b).
# The clock nets keep their frozen wires: no cell of the tree changes, and a fresh route of every net took a
# leaf net from 72 um to 105 um among the new cells, with 72.7 ps of clock slew at TT against 60 (run K1c).
set cleared 0
set kept 0
foreach net [[block] getNets] {
  if {[$net getWire] eq "NULL"} continue
  switch [$net getSigType] {
    SIGNAL {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    CLOCK {
      incr kept
    }
  }
}
puts "eco global route: wires of $cleared signal nets cleared, $kept clock nets keep their frozen wires"

# the frozen flow's first route; an overflow stops the run
pin_access
global_route -congestion_iterations 50 -congestion_report_file [report_file eco_congestion.rpt] -verbose
estimate_parasitics -global_routing
puts "eco global route: updated kit, before repair"
report_corners
report_check_types -max_slew -max_capacitance -max_fanout

set before [dict create]
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# the frozen flow's repair at global-route parasitics and its margins. No frozen cell is removed or cloned,
# so that the frozen placement keeps every cell that the kit allows; sizing, buffering and pin swaps serve.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 20 -skip_buffer_removal -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 6 -skip_buffer_removal -verbose

# only the new and resized cells may move
proc unchanged {inst} {
  global before
  set name [$inst getName]
  if {![dict exists $before $name]} {
    return 0
  }
  lassign [dict get $before $name] master location
  return [expr {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]}]
}

global_route -start_incremental
set held {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement -max_displacement {1000 300}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set changed 0
foreach inst [[block] getInsts] {
  if {![unchanged $inst]} {
    incr changed
  }
}
puts "eco global route: $changed cells new, resized or moved by the repair"
global_route -end_incremental -congestion_report_file [report_file eco_congestion_repaired.rpt]
global_connect

estimate_parasitics -global_routing
puts "eco global route: after repair"
report_corners
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

save_checkpoint
