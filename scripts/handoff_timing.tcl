if {$::env(HANDOFF_KIT) eq "updated"} {
  source flow/eco_abstract.tcl
} else {
  source flow/abstract.tcl
}

set clock_port core_clk
set written $views/${design}_$corner.lib
set final $::env(HANDOFF_LIB)

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# the scalar clock tree path values on a clock pin, as {side edge first last value}
proc tree_paths {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "handoff: no pin $pin"
  }
  set next [string first "pin(\"" $text [expr {$start + 1}]]
  if {$next < 0} {
    set next [string length $text]
  }
  set found {}
  foreach side {min max} {
    if {![regexp -start $start -indices "timing_type\\s*:\\s*${side}_clock_tree_path\\s*;" $text at]
        || [lindex $at 0] > $next} {
      error "handoff: no $side clock tree path on $pin"
    }
    set at [lindex $at 1]
    set limit [string first "timing_type" $text $at]
    if {$limit < 0 || $limit > $next} {
      set limit $next
    }
    foreach edge {rise fall} {
      set pattern [string map [list EDGE $edge] {cell_EDGE\(scalar\)\s*\{\s*values\("([^"]*)"\)}]
      if {![regexp -start $at -indices $pattern $text -> range] || [lindex $range 1] > $limit} {
        error "handoff: no $side clock tree path ($edge) on $pin"
      }
      lappend found [list $side $edge {*}$range [string range $text {*}$range]]
    }
  }
  return $found
}

proc path_value {paths side edge} {
  foreach path $paths {
    if {[lindex $path 0] eq $side && [lindex $path 1] eq $edge} {
      return [lindex $path 4]
    }
  }
  error "handoff: no $side $edge value"
}

# clock sinks
# every register and memory clock pin, and the clock pin of each slice
set slices [get_cells -quiet -filter "ref_name == $slice_master" *]
set block_pins [lmap inst $slices {string cat [get_full_name $inst] / $clock_port}]
set sinks [get_pins -quiet $block_pins]
foreach pin [all_registers -clock_pins] {
  if {[get_full_name $pin] ni $block_pins} {
    lappend sinks $pin
  }
}
foreach inst [get_cells -quiet -filter "ref_name == fakeregfile_128x64 || ref_name == fakeram_256x64" *] {
  set name [get_full_name $inst]
  foreach pin [get_pins -quiet [list $name/rclk $name/wclk $name/clk]] {
    if {$pin ni $sinks} {
      lappend sinks $pin
    }
  }
}

# each slice's own tree, from its view of the same corner
set inside {}
if {[llength $slices]} {
  set slice_paths [tree_paths [read_text [lindex [liberty_files $corner] end]] $clock_port]
  foreach side {min max} {
    foreach edge {rise fall} {
      dict set inside $side $edge [path_value $slice_paths $side $edge]
    }
  }
}

# The tool writes its clock tree paths without the OCV derates, so the sweep
# is taken without them too.
unset_timing_derate
set clock [sta::find_clock $clock_port]
set edge_time [dict create rise [sta::time_sta_ui [$clock time rise]] fall [sta::time_sta_ui [$clock time fall]]]
set tree {}
set count 0
foreach pin $sinks {
  set clocks [lmap sink_clock [get_property $pin clocks] {get_name $sink_clock}]
  if {$clock_port ni $clocks} continue
  incr count
  foreach side {min max} {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_${side}_$edge]
      if {![string is double -strict $arrival]} {
        error "handoff: no $side $edge arrival at [get_full_name $pin]"
      }
      set arrival [expr {$arrival - [dict get $edge_time $edge]}]
      if {[get_full_name $pin] in $block_pins} {
        set arrival [expr {$arrival + [dict get $inside $side $edge]}]
      }
      if {![dict exists $tree $side $edge] || [tcl::mathfunc::$side $arrival [dict get $tree $side $edge]] == $arrival} {
        dict set tree $side $edge $arrival
      }
    }
  }
}
if {!$count} {
  error "handoff: no $clock_port sink in $design"
}

set text [read_text $written]
set paths [tree_paths $text $clock_port]
set summary [format "handoff: %s %s %s over %d sinks, view min %.1f max %.1f ps, sinks min %.1f max %.1f ps (rise, no derate)" \
  $design $corner $clock_port $count [path_value $paths min rise] [path_value $paths max rise] \
  [dict get $tree min rise] [dict get $tree max rise]]
if {![llength $slices]} {
  file copy -force $written $final
  puts $summary
  exit
}

# A level with hardened blocks gets clock tree paths from the arrival at each
# block's clock pin alone, without the block's own tree. The paths on the clock
# pin are set again here from the sweep, which adds each slice's tree from its view.
foreach path [lsort -integer -decreasing -index 2 $paths] {
  lassign $path side edge first last
  set text [string replace $text $first $last [format %.5f [dict get $tree $side $edge]]]
}
set text [regsub {comment\s*: "[^"]*";} $text "comment : \"clock tree paths on $clock_port include the slices' own trees\";"]
set file [open $final w]
puts -nonewline $file $text
close $file
puts "$summary, the sweep written to the view"
