proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc arrival_range {pins} {
  set arrivals [lmap pin $pins {late_arrival $pin}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc arrival_middle {pins} {
  lassign [arrival_range $pins] early late
  return [expr {($early + $late) / 2.0}]
}

# Each group is {prefix load_pins watch_pins x y}. In every round each group
# still below the target gets one delay cell in front of its load pins, and
# after one parasitic estimate a cell is kept only if it brought the middle
# of the group's arrivals closer to the target.
proc level_groups {groups target} {
  global delay_cell
  set counts [dict create]
  set middles [dict create]
  foreach group $groups {
    set prefix [lindex $group 0]
    dict set counts $prefix 0
    dict set middles $prefix [arrival_middle [lindex $group 2]]
  }
  set active $groups
  while {[llength $active]} {
    set trials {}
    foreach group $active {
      lassign $group prefix load_pins watch_pins x y
      if {[dict get $middles $prefix] >= $target} continue
      set count [dict get $counts $prefix]
      set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [lmap pin $load_pins {get_pins $pin}] \
        -location [list $x $y] -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count]
      lappend trials [list $group [sta::sta_to_db_inst $buffer]]
    }
    estimate_parasitics -placement
    set active {}
    set removed 0
    foreach trial $trials {
      lassign $trial group inst
      set prefix [lindex $group 0]
      set middle [arrival_middle [lindex $group 2]]
      if {abs($target - $middle) >= abs($target - [dict get $middles $prefix])} {
        remove_delay_cell $inst
        incr removed
      } else {
        dict incr counts $prefix
        dict set middles $prefix $middle
        lappend active $group
      }
    }
    if {$removed} {
      estimate_parasitics -placement
    }
  }
  return $counts
}

proc remove_delay_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
