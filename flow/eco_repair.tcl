source flow/eco_common.tcl
source flow/report.tcl
load_checkpoint {SS FF}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The frozen level's wires, extracted with the updated rules, time every net that the replace stage left
# alone. Its removed gates are missing from that file, which the reader reports for each of their pins.
suppress_message STA 1648
suppress_message STA 1650
estimate_parasitics -placement
foreach corner $::loaded_corners {
  read_spef -corner $corner $::env(SPEF)
}
report_parasitic_annotation
puts "eco repair: updated extraction, before repair"
report_corners
report_check_types -max_slew -max_capacitance -max_fanout

set before [dict create]
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# sizing and buffering only, with the frozen flow's margins
# Pin swaps and buffer removal would change the nets of cells that stay in place, which the wire clean-up
# below does not see, so both are left out. Setup is repaired by sizing alone, because on a routed database
# the resizer rebuffers along global routes and stops (RSZ-0074) on a net that the replace stage moved.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -skip_buffering -verbose
repair_timing -hold -hold_margin 6 -skip_pin_swap -skip_buffer_removal -verbose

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
puts "eco repair: $changed cells new, resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file [report_file eco_repair_congestion.rpt]
global_connect

estimate_parasitics -global_routing
puts "eco repair: after repair, global-route parasitics"
report_corners
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

save_checkpoint
