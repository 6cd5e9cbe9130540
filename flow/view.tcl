# The abstract and timing views of a hardened level, after flow/common.tcl or flow/eco_common.tcl: the LEF
# abstract, or one corner's Liberty view, one corner a session (with several loaded, every view takes the slow
# corner's clock-to-output).
read_db $::env(INPUT)
set views $::env(SLICE_VIEWS)

# The view's input checks are scalars, taken at the input transition that the constraints give. Taken at an
# ideal edge, they hid the slew that the top put on a slice pin: up to 1,146 ps at SS on run T10, where a
# slice's scan input read 99.6 ps of setup slack in its view and -1.7 ps flat. So each check is taken at
# view_input_slew for setup and at an ideal edge for hold, and each input pin but the clocks carries that
# slew as its max_transition, which the next level's repair and sign-off hold it to.
set view_input_slew 100

proc limit_input_slew {path inputs limit} {
  set file [open $path]
  set text [read $file]
  close $file
  set pattern {(\n(\s*)pin\("([^"]+)"\)\s*\{\n\s*direction : input;\n)}
  set out {}
  set limited 0
  set start 0
  while {[regexp -start $start -indices $pattern $text whole block indent name]} {
    set pin [string range $text {*}$name]
    append out [string range $text $start [lindex $whole 1]]
    if {[lsearch -exact $inputs $pin] >= 0} {
      append out "[string range $text {*}$indent]  max_transition : $limit;\n"
      incr limited
    }
    set start [expr {[lindex $whole 1] + 1}]
  }
  append out [string range $text $start end]
  if {$limited != [llength $inputs]} {
    error "view: $limited of [llength $inputs] data inputs found in $path"
  }
  set file [open $path w]
  puts -nonewline $file $out
  close $file
  return $limited
}

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
} else {
  set corner $::env(CORNER)
  read_timing $corner
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_parasitics
  # an early view before routing estimates the wires
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  } else {
    estimate_parasitics -placement
  }
  set clock_ports [get_ports [lsort -unique [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]]
  set clock_names [lmap port $clock_ports {get_full_name $port}]
  # the data inputs: every input port but the clocks and the supplies
  set supplies {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend supplies [$bterm getName]
    }
  }
  set data_inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[lsearch -exact $clock_names $name] < 0 && [lsearch -exact $supplies $name] < 0} {
      lappend data_inputs $name
    }
  }
  set_input_transition -max $view_input_slew [get_ports $data_inputs]
  set_input_transition -min 0 [get_ports $data_inputs]
  set written $views/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $written
  set limited [limit_input_slew $written $data_inputs $view_input_slew]
  puts "view: $corner, checks at $view_input_slew ps input transition for setup and at 0 for hold, $limited input pins limited to $view_input_slew ps, clocks $clock_names"
}
