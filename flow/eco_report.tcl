source flow/eco_common.tcl
source flow/report.tcl
read_db $::env(INPUT)
read_timing {SS FF}
# the frozen database, read for the figures before the ECO, still holds banned cells
if {[llength [banned_instances]]} {
  read_banned_models {SS FF}
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner $::loaded_corners {
  read_spef -corner $corner $::env(SPEF)
}

puts "eco report: $::env(INPUT), mode $::env(SDC_MODE), parasitics $::env(SPEF)"
report_parasitic_annotation
report_corners
report_clock_tree eco_final
foreach corner $::loaded_corners {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "eco report: violations slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]"
report_design_area

# cells by Vt, taps and fill aside
set vt_counts [dict create L 0 R 0 SL 0]
foreach inst [[block] getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr vt_counts $vt
  }
}
set vt_total [tcl::mathop::+ {*}[dict values $vt_counts]]
puts [format "eco report: cells LVT %d RVT %d SLVT %d, SLVT share %.1f%%" [dict get $vt_counts L] [dict get $vt_counts R] \
  [dict get $vt_counts SL] [expr {100.0 * [dict get $vt_counts SL] / $vt_total}]]

# the two loops that the capacitance rise hits hardest, on the slice
if {$design eq $slice_master} {
  set write_back [get_cells {u_bucket_pipe.wb_word*}]
  set search [get_cells {u_calendar.u_search.*}]
  set held [get_cells {u_calendar.held_* u_calendar.u_visit.held_bypass_*}]
  puts "loop bucket: E stage into u_bucket_pipe.wb_word"
  report_checks -path_delay max -corner SS -to $write_back -format end -group_path_count 1 -digits 1
  puts "loop bucket: u_bucket_pipe.wb_word to itself"
  report_checks -path_delay max -corner SS -from $write_back -to $write_back -format end -group_path_count 1 -digits 1
  puts "loop calendar: u_calendar.u_search to the held write"
  report_checks -path_delay max -corner SS -from $search -to $held -format end -group_path_count 1 -digits 1
  puts "loop calendar: u_calendar.u_search to any endpoint"
  report_checks -path_delay max -corner SS -from $search -format end -group_path_count 1 -digits 1
}

# cells and wires against the frozen database
if {![info exists ::env(FROZEN)]} {
  exit
}
set frozen [odb::dbDatabase_create]
odb::read_db $frozen $::env(FROZEN)
set before [dict create]
foreach inst [[[$frozen getChip] getBlock] getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
# a net's wire is compared entry by entry, since the database gives Tcl no length
proc wire_entries {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set entries {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend entries [$wire getOpcode $index] [$wire getData $index]
  }
  return $entries
}
set wires [dict create]
foreach net [[[$frozen getChip] getBlock] getNets] {
  dict set wires [$net getName] [wire_entries $net]
}
set added 0
set resized 0
set moved 0
set kept [dict create]
set excepted {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  dict set kept $name 1
  lassign [dict get $before $name] old_master old_location
  if {$old_master ne $master} {
    incr resized
  }
  if {$old_location ne [$inst getLocation]} {
    incr moved
    lappend excepted $name
  }
}
set rerouted 0
foreach net [[block] getNets] {
  if {![dict exists $wires [$net getName]] || [dict get $wires [$net getName]] ne [wire_entries $net]} {
    incr rerouted
  }
}
dict for {name value} $before {
  if {![dict exists $kept $name]} {
    lappend excepted $name
  }
}
set removed [expr {[dict size $before] - [dict size $kept]}]
puts [format "eco against frozen: cells added %d removed %d resized %d moved %d, nets rerouted %d" \
  $added $removed $resized $moved $rerouted]

# the start cells that the sign-off configuration's [frozen] table excepts
if {$::env(SDC_MODE) eq "func"} {
  set handle [open $build/frozen_except.toml w]
  puts $handle "# written by flow/eco_report.tcl: start cells of $::env(FROZEN) that the ECO removed or moved"
  puts $handle "\[frozen\]"
  puts $handle "except = \["
  foreach name [lsort $excepted] {
    puts $handle "  \"[string map {\\ \\\\ \" \\\"} $name]\","
  }
  puts $handle "\]"
  close $handle
}
