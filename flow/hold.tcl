source flow/common.tcl
source flow/report.tcl
load_checkpoint {SS FF}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# A last hold repair on the rerouted design's own extraction. The repair stage times the nets that it changes on
# estimates until they are routed, and in run T9 the reroute left one ring register 7.9 ps short of hold at FF
# (u_ring.in_data[3] to u_ring.data[3]), where the repair stage had read +7.2 ps on the ring before its changes.
foreach corner $::loaded_corners {
  read_spef -corner $corner $build/5_4_reroute.spef
}
puts "hold: extracted after the reroute, before repair"
report_corners

set before [dict create]
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# hold buffers only, with the repair stage's margin; setup is kept by the resizer's own check
global_route -start_incremental
repair_timing -hold -hold_margin 4 -skip_pin_swap -skip_buffer_removal -verbose

# legalise the new cells around the others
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

set touched [dict create]
set changed 0
foreach inst [[block] getInsts] {
  if {[unchanged $inst]} continue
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
puts "hold: $changed cells new, resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file [report_file congestion_hold.rpt]
global_connect

save_checkpoint
