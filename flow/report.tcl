proc corner_option {corner} {
  return [expr {[llength $::loaded_corners] > 1 ? [list -scenes $corner] : {}}]
}

# latency to every register and macro clock pin, macros' own latency included
proc report_clock_tree {label} {
  foreach corner $::loaded_corners {
    puts "$label: corner $corner"
    report_clock_latency -include_internal_latency {*}[corner_option $corner] -digits 1
    report_clock_skew {*}[corner_option $corner] -digits 1
  }
  global memory_masters slice_master
  foreach master [concat $memory_masters $slice_master] {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master" *] -filter "is_clock == 1"] {
      sta::worst_slack_cmd max
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      if {$path ne "NULL"} {
        puts [format "%s: clock pin %s late arrival %.1f" $label [get_full_name $pin] [expr {[$path arrival] * 1e12}]]
      }
    }
  }
}

proc report_corners {} {
  foreach corner $::loaded_corners {
    set option [corner_option $corner]
    puts "corner $corner"
    report_checks -path_delay max {*}$option -format end -group_path_count 1 -digits 1
    report_checks -path_delay min {*}$option -format end -group_path_count 1 -digits 1
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
}
