source flow/common.tcl

set insertion_limit 600.0
set skew_limit 100.0
set summary build/checks/clock_insertion_$slice_master.txt

if {![info exists ::env(INPUT)]} {
  set ::env(INPUT) [lindex [lsort -dictionary [glob -nocomplain $build/\[3-6\]_*.odb]] end]
}
if {$::env(INPUT) eq "" || ![file exists $::env(INPUT)]} {
  puts "clock insertion: FAIL no database for $design"
  exit 1
}
set ::env(SDC_MODE) func
set ::clock_tree_built 1
# the slice is measured from its clock pin as the top drives it, without the
# driving cell that its own constraints put on the port, as its views are written
if {$design eq $slice_master} {
  set ::env(VIEW) clock
}
load_checkpoint SS
set_propagated_clock [all_clocks]

# extracted parasitics of the final database, else estimates from placement
set spef [file rootname $::env(INPUT)].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, no SPEF beside the database"
}
puts "clock insertion: $design from $::env(INPUT), SS, 5% OCV, parasitics $parasitics"

# sinks: every register and latch clock pin, every memory clock pin, and at
# the top the clock pin of each slice
set sinks {}
set slice_pins {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $slice_master} {
    lappend slice_pins [$inst getName]/core_clk
  } elseif {$master eq "fakeregfile_128x64"} {
    lappend sinks [$inst getName]/rclk [$inst getName]/wclk
  } elseif {$master eq "fakeram_256x64"} {
    lappend sinks [$inst getName]/clk
  } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]} {
    lappend sinks [$inst getName]/CLK
  }
}
if {![llength $sinks]} {
  puts "clock insertion: FAIL no clock sinks in $design"
  exit 1
}

# late arrival of the rising edge; ring_clk registers are left to their own clock
proc core_arrivals {names} {
  set arrivals {}
  foreach name $names {
    set pin [get_pins $name]
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
    if {"core_clk" ni $clocks} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "clock insertion: FAIL no arrival at $name"
      exit 1
    }
    lappend arrivals [list $name $arrival]
  }
  return [lsort -real -index 1 $arrivals]
}

set arrivals [core_arrivals $sinks]
set memory_count 0
foreach entry $arrivals {
  if {[regexp {/(rclk|wclk|clk)$} [lindex $entry 0]]} {
    incr memory_count
  }
}
lassign [lindex $arrivals 0] early_pin early
lassign [lindex $arrivals end] late_pin late
puts [format "clock insertion: %s own sinks %d (%d memory pins), %.1f to %.1f ps, latest %s, earliest %s" \
  $design [llength $arrivals] $memory_count $early $late $late_pin $early_pin]

set failures 0
proc verdict {name ok detail} {
  global failures
  puts [format "clock insertion: %-4s %-24s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

set insertion $late
set skew [expr {$late - $early}]
set scope $design
if {$design eq $slice_master} {
  file mkdir [file dirname $summary]
  set file [open $summary w]
  puts $file "$early $late [llength $arrivals] $::env(INPUT)"
  close $file
} else {
  # flat figures: the top's arrival at each slice pin plus the slice's own
  # range from its pin, which its own run wrote
  if {![file exists $summary]} {
    puts "clock insertion: FAIL no slice figures in $summary, run the slice first"
    exit 1
  }
  set file [open $summary]
  set line [gets $file]
  close $file
  if {![regexp {^(\S+) (\S+) (\d+) (\S+)$} $line -> slice_early slice_late slice_count slice_database]} {
    puts "clock insertion: FAIL unreadable line in $summary: $line"
    exit 1
  }
  set slice_arrivals [core_arrivals $slice_pins]
  if {[llength $slice_arrivals] != [llength $slice_pins] || ![llength $slice_pins]} {
    puts "clock insertion: FAIL [llength $slice_arrivals] of [llength $slice_pins] slice clock pins timed"
    exit 1
  }
  foreach entry $slice_arrivals {
    lassign $entry name arrival
    puts [format "clock insertion: slice pin %s %.1f ps, its sinks %.1f to %.1f ps" $name $arrival \
      [expr {$arrival + $slice_early}] [expr {$arrival + $slice_late}]]
  }
  set flat_early [expr {min($early, [lindex $slice_arrivals 0 1] + $slice_early)}]
  set flat_late [expr {max($late, [lindex $slice_arrivals end 1] + $slice_late)}]
  verdict "$design own insertion" [expr {$late <= $insertion_limit}] [format "%.1f ps, limit %.0f" $late $insertion_limit]
  verdict "$design own skew" [expr {$skew <= $skew_limit}] [format "%.1f ps, limit %.0f" $skew $skew_limit]
  puts "clock insertion: flat by composition with $slice_database, $slice_count sinks in each of [llength $slice_pins] slices"
  set insertion $flat_late
  set skew [expr {$flat_late - $flat_early}]
  set scope flat
}

verdict "$scope insertion" [expr {$insertion <= $insertion_limit}] [format "%.1f ps, limit %.0f" $insertion $insertion_limit]
verdict "$scope skew" [expr {$skew <= $skew_limit}] [format "%.1f ps, limit %.0f" $skew $skew_limit]
puts [format "clock insertion: %s, %s insertion %.1f ps, skew %.1f ps" \
  [expr {$failures ? "FAIL" : "pass"}] $scope $insertion $skew]
exit [expr {$failures ? 1 : 0}]
