source flow/common.tcl
source flow/report.tcl
load_checkpoint {SS FF}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# extracted parasitics of the routed design, written in a session of their own because extraction drops the
# router's patches
foreach corner $::loaded_corners {
  read_spef -corner $corner $build/5_2_detail_route.spef
}
puts "repair: extracted, before repair"
report_corners

set before [dict create]
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair by sizing and buffering only
# Pin swaps and buffer removal would change the nets of cells that stay in place, which the wire clean-up
# below does not see, so both are left out. Registers and clock gates keep their cells, since the scan and
# gate cells are on the don't-use list.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
# setup is repaired 20 ps past the period, since the nets of new buffers are estimated until they are
# routed: in run S11 a slew buffer met the calendar's occupancy loop here (+1.1 ps) and carried 41.9 fF
# once routed, and sign-off read -35.3 ps
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 4 -skip_pin_swap -skip_buffer_removal -verbose

# legalise the new and resized cells around the others
proc unchanged {inst} {
  global before
  set name [$inst getName]
  if {![dict exists $before $name]} {
    return 0
  }
  lassign [dict get $before $name] master location
  return [expr {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]}]
}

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

# wires of every net with a new, resized or moved cell
# a change of Vt alone keeps the cell's layout and pins, so its nets keep their wires
proc same_layout {inst} {
  global before
  set name [$inst getName]
  if {![dict exists $before $name]} {
    return 0
  }
  lassign [dict get $before $name] master location
  regsub {_ASAP7_75t_\w+$} $master {} old_cell
  regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} new_cell
  return [expr {$old_cell eq $new_cell && $location eq [$inst getLocation]}]
}

set touched [dict create]
set changed 0
foreach inst [[block] getInsts] {
  if {[same_layout $inst]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "repair: $changed cells new, resized or moved, [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file [report_file congestion_repair.rpt]
global_connect

estimate_parasitics -global_routing
puts "repair: after repair, global-route parasitics for the changed nets"
report_corners
report_design_area

save_checkpoint
