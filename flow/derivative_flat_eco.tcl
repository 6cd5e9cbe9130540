source flow/common.tcl
source flow/report.tcl
source flow/derivative_eco_common.tcl
load_checkpoint {SS FF}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Flat ECO of the eight-slice top, on the routed database after its clock and supply stages, from the figures of
# flat timing on that route (scripts/flat_timing.tcl with the slices' netlists, one session a mode; the make rule
# of $build/reports/5_12_route_flat.txt). Flat timing of run F1's final database, whose sign-off passed (setup
# +6.7 ps at SS, hold +8.8 ps at FF), read:
#   func SS setup -0.3 ps: u_slice3 desc_ready through the top's mapper into the clock gate _18295_/ENA, later since
#     the clock stage delayed slice 3's pin; the slice's view gave +6.7 ps on that path
#   func FF hold -7.2 ps, TNS -185.3 ps, 82 endpoints: every one an input port (desc_data, desc_valid, grant_ready,
#     slot_pulse) into a top register
# The input misses come from the port budgets' reference register (at_mean_arrival in the constraints): flat
# timing counts the slices' registers among the sinks and picks one of them, whose clock at FF arrives earlier
# than the register that sign-off picks among the top's own; the flow repaired each input's hold with 15 ps to
# spare against its own pick. Both references are the constraints', so the inputs are given the delay that both
# need:
#   - each endpoint whose flat hold slack at FF lies under hold_target takes delay buffers at its pin, one at a
#     time, until the session's hold slack there has risen by the shortfall; a buffer that would leave the
#     session's setup slack at that pin under setup_floor comes out again, and the shortfall is reported
#   - each endpoint whose flat setup slack at SS lies under setup_target has the cells of its worst path in this
#     session moved to the faster threshold flavour of the same cell (same footprint, no new wire), one at a time,
#     kept only where the endpoint gains and the session's worst hold slack stays at or above hold_floor
set figures $build/reports/5_12_route_flat.txt
set hold_target 8.0
set setup_target 10.0
set setup_floor 40.0
set hold_floor 5.0
set hold_cell BUFx2_ASAP7_75t_L
set max_hold_buffers 3

estimate_parasitics -placement
foreach corner $::loaded_corners {
  read_spef -corner $corner $build/5_12_route.spef
}
global_route -start_incremental
puts "flat: extracted, flow's mode, before the stage"
report_corners

# the figures: "MODE CHECK CORNER SLACK START END" lines, each mode ending in "end COUNT"
set hold_need [dict create]
set setup_need [dict create]
set modes_read {}
set inside {}
set counted 0
set file [open $figures]
while {[gets $file line] >= 0} {
  if {[regexp {^end (\d+)$} $line -> count]} {
    if {$count != $counted} {
      error "flat: $figures counts $count lines of a mode, $counted read"
    }
    set counted 0
    continue
  }
  if {![regexp {^(func|shift) (setup|hold) (SS|FF) (\S+) (\S+) (\S+)$} $line -> mode check corner slack start end]} {
    error "flat: unparsed line in $figures: $line"
  }
  if {![string is double -strict $slack]} {
    error "flat: no slack in $figures: $line"
  }
  if {$mode ni $modes_read} {
    lappend modes_read $mode
  }
  incr counted
  # an endpoint inside a slice is the slice's own, and the top has no cell on its path to move
  if {[regexp {/.*/} $end]} {
    if {($check eq "hold" && $slack < $hold_target) || ($check eq "setup" && $slack < $setup_target)} {
      lappend inside [format "%s %s %.1f ps" $end $check $slack]
    }
    continue
  }
  if {$check eq "hold" && $slack < $hold_target} {
    set need [expr {$hold_target - $slack}]
    if {![dict exists $hold_need $end] || [dict get $hold_need $end] < $need} {
      dict set hold_need $end $need
    }
  }
  if {$check eq "setup" && $slack < $setup_target} {
    set need [expr {$setup_target - $slack}]
    if {![dict exists $setup_need $end] || [dict get $setup_need $end] < $need} {
      dict set setup_need $end $need
    }
  }
}
close $file
if {$counted != 0 || [lsort $modes_read] ne {func shift}} {
  error "flat: $figures ends without its count, or lacks a mode (read [join $modes_read {, }])"
}
puts "flat: [dict size $hold_need] endpoints under $hold_target ps of hold at FF, [dict size $setup_need] under $setup_target ps of setup at SS"
puts "flat: [llength $inside] endpoints inside a slice under those, left to the slice[expr {[llength $inside] ? ": [join [lrange $inside 0 9] {, }]" : ""}]"

# every cell held once through the detailed placer, which insert_buffer needs (flow/derivative_eco_common.tcl)
set before [eco_hold_placement]

# the endpoint's instance and pin by its flat name: the database keeps the brackets of a name escaped
proc endpoint_inst {name} {
  set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {[string last / $name] - 1}]]]
  set inst [[block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "flat: no instance $inst_name for endpoint $name"
  }
  return $inst
}

proc endpoint_pin {name} {
  set inst [endpoint_inst $name]
  set terminal [string range $name [expr {[string last / $name] + 1}] end]
  if {[$inst findITerm $terminal] eq "NULL"} {
    error "flat: no terminal $terminal for endpoint $name"
  }
  set pin [sta::find_pin [$inst getName]/$terminal]
  if {$pin eq "NULL" || $pin eq ""} {
    error "flat: timing has no pin [$inst getName]/$terminal"
  }
  return $pin
}

proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack]} {
    error "flat: no $side slack at [get_full_name $pin] ($slack)"
  }
  return $slack
}

set micron [[block] getDbUnitsPerMicron]
set inserted 0
set short {}
foreach end [lsort [dict keys $hold_need]] {
  set need [dict get $hold_need $end]
  set pin [endpoint_pin $end]
  set location [[endpoint_inst $end] getLocation]
  set start_hold [pin_slack $pin min]
  set start_setup [pin_slack $pin max]
  set gained 0.0
  set count 0
  while {$gained < $need && $count < $max_hold_buffers} {
    set tag flat_hold_$inserted
    # insert_buffer returns the new instance, whose name is the given one with a number appended
    set created [insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] \
      -location [list [expr {double([lindex $location 0]) / $micron}] [expr {double([lindex $location 1]) / $micron}]] \
      -buffer_name $tag -net_name ${tag}_net]
    if {[catch {$created getName} created_name]} {
      set created_name [get_full_name $created]
    }
    set buffer [get_cells -quiet $created_name]
    if {[llength $buffer] != 1 || ![string match ${tag}* $created_name]} {
      error "flat: buffer $tag ($created_name) not found after its insertion at $end"
    }
    if {[pin_slack $pin max] < $setup_floor} {
      remove_buffers $buffer
      puts [format "flat: %s, a buffer would leave %.1f ps of setup, left out" $end [pin_slack $pin max]]
      break
    }
    set gained [expr {[pin_slack $pin min] - $start_hold}]
    incr inserted
    incr count
  }
  if {$gained < $need} {
    lappend short [format "%s %.1f of %.1f ps" $end $gained $need]
  }
  puts [format "flat: hold %s, short %.1f ps, %d buffers, session hold %.1f to %.1f ps, setup %.1f to %.1f ps" \
    $end $need $count $start_hold [pin_slack $pin min] $start_setup [pin_slack $pin max]]
}
puts "flat: $inserted hold buffers at [dict size $hold_need] endpoints, [llength $short] left short[expr {[llength $short] ? ": [join $short {, }]" : ""}]"

# setup: the faster flavour of each cell of the worst path, where the cell has one
proc faster_master {name} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavour]} {
    return ""
  }
  foreach next [expr {$flavour eq "L" ? {SL R} : {SL}}] {
    set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return ""
}

set swapped 0
foreach end [lsort [dict keys $setup_need]] {
  set need [dict get $setup_need $end]
  set pin [endpoint_pin $end]
  set start [pin_slack $pin max]
  set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    error "flat: no setup path to $end"
  }
  set cells {}
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] ne "output"} continue
    set pin_name [get_full_name $point_pin]
    if {[string first / $pin_name] < 0} continue
    set inst [[block] findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [$inst getName] ni $cells} {
      lappend cells [$inst getName]
    }
  }
  set gained 0.0
  foreach name $cells {
    if {$gained >= $need} break
    set inst [[block] findInst $name]
    set old [$inst getMaster]
    set new [faster_master [$old getName]]
    if {$new eq ""} continue
    set hold_before [worst_slack -min]
    set slack_before [pin_slack $pin max]
    $inst swapMaster $new
    set slack_after [pin_slack $pin max]
    set hold_after [worst_slack -min]
    if {$slack_after - $slack_before < 0.2 || $hold_after < min($hold_floor, $hold_before)} {
      $inst swapMaster $old
      continue
    }
    set gained [expr {$slack_after - $start}]
    incr swapped
    puts [format "flat: setup %s, %s %s to %s, %.1f to %.1f ps" $end $name [$old getName] [$new getName] \
      $slack_before $slack_after]
  }
  puts [format "flat: setup %s, short %.1f ps, gained %.1f ps (session %.1f to %.1f ps)" $end $need $gained $start \
    [pin_slack $pin max]]
  if {$gained < $need} {
    lappend short [format "%s setup %.1f of %.1f ps" $end $gained $need]
  }
}
puts "flat: $swapped cells moved to a faster flavour"

# legalise the new cells around the others, and route again their nets; a flavour swap keeps the footprint and
# its wires
puts "flat: [eco_legalise_new_cells $before] nets to route again"
global_route -end_incremental -congestion_report_file [report_file congestion_flat.rpt]
global_connect

puts "flat: after the stage; new nets estimated from placement"
report_corners
report_design_area
save_checkpoint
