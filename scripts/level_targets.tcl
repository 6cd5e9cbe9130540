set slvt_limit 35.0
set utilization_target 54.0
set utilization_tolerance 3.0
set channel_limit 12.0

set failures 0
proc verdict {name ok detail} {
  global failures
  puts [format "level targets: %-4s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# the newest checkpoint of a level, unless one is named
proc latest {level variable} {
  if {[info exists ::env($variable)]} {
    set file $::env($variable)
  } else {
    set file [lindex [lsort -dictionary [glob -nocomplain build/$level/\[3-6\]_*.odb]] end]
  }
  if {$file eq "" || ![file exists $file]} {
    puts "level targets: FAIL no database for $level"
    exit 1
  }
  return $file
}

proc load {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} {
    puts "level targets: FAIL $file has no block"
    exit 1
  }
  return $block
}

proc microns {block dbu} {
  return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

# cells by threshold voltage; taps, fill and decaps carry no logic
proc vt_counts {block} {
  set counts {L 0 R 0 SL 0 other 0}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
      dict incr counts $vt
    } elseif {[[$inst getMaster] getType] ne "BLOCK"} {
      dict incr counts other
    }
  }
  return $counts
}

proc slvt_share {counts} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {!$total} {
    puts "level targets: FAIL no cells counted"
    exit 1
  }
  return [expr {100.0 * [dict get $counts SL] / $total}]
}

set slice_file [latest pol_slice SLICE_DB]
set top_file [latest dalton_pol TOP_DB]
puts "level targets: slice $slice_file, top $top_file"
set slice [load $slice_file]
set top [load $top_file]

set slices {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq "pol_slice"} {
    lappend slices $inst
  }
}
if {![llength $slices]} {
  puts "level targets: FAIL no pol_slice instance in $top_file"
  exit 1
}

# threshold voltage share
set slice_counts [vt_counts $slice]
set top_counts [vt_counts $top]
set slice_share [slvt_share $slice_counts]
set top_share [slvt_share $top_counts]
set design_counts {}
foreach key [dict keys $slice_counts] {
  dict set design_counts $key [expr {[dict get $top_counts $key] + [llength $slices] * [dict get $slice_counts $key]}]
}
set design_share [slvt_share $design_counts]
verdict "slvt pol_slice" [expr {$slice_share <= $slvt_limit}] [format "%.1f%% of %d cells, limit %.0f%%" $slice_share [tcl::mathop::+ {*}[dict values $slice_counts]] $slvt_limit]
verdict "slvt dalton_pol" [expr {$top_share <= $slvt_limit}] [format "%.1f%% of %d cells, limit %.0f%%" $top_share [tcl::mathop::+ {*}[dict values $top_counts]] $slvt_limit]
verdict "slvt whole design" [expr {$design_share <= $slvt_limit}] [format "%.1f%% of %d cells with %d slices, limit %.0f%%" $design_share [tcl::mathop::+ {*}[dict values $design_counts]] [llength $slices] $slvt_limit]

# partition utilization: cells, taps and memories over the core
set area 0.0
foreach inst [$slice getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set area [expr {$area + [microns $slice [$master getWidth]] * [microns $slice [$master getHeight]]}]
}
set core [$slice getCoreArea]
set core_area [expr {[microns $slice [$core dx]] * [microns $slice [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
verdict "partition utilization" [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.1f%% of %.0f um2, target %.0f +- %.0f%%" $utilization $core_area $utilization_target $utilization_tolerance]

# channels between side-by-side slices
# neighbours share a stretch of height; the spine between the rows holds
# cells and is not a plain channel
set widths {}
foreach a $slices {
  set box_a [$a getBBox]
  set nearest ""
  foreach b $slices {
    set box_b [$b getBBox]
    if {$b eq $a || [$box_b xMin] < [$box_a xMax]} continue
    if {[$box_b yMin] >= [$box_a yMax] || [$box_b yMax] <= [$box_a yMin]} continue
    set gap [microns $top [expr {[$box_b xMin] - [$box_a xMax]}]]
    if {$nearest eq "" || $gap < [lindex $nearest 1]} {
      set nearest [list $b $gap]
    }
  }
  if {$nearest ne ""} {
    lappend widths [list "[$a getName]-[[lindex $nearest 0] getName]" [lindex $nearest 1]]
  }
}
if {![llength $widths]} {
  puts "level targets: FAIL no slices side by side in $top_file"
  exit 1
}
set widest 0.0
set listing {}
foreach entry $widths {
  lassign $entry pair width
  lappend listing [format "%s %.2f" $pair $width]
  set widest [expr {max($widest, $width)}]
}
verdict "slice channels" [expr {$widest <= $channel_limit}] [format "widest %.2f um of %d, limit %.0f um (%s)" $widest [llength $widths] $channel_limit [join $listing ", "]]

puts [format "level targets: %s, slvt %.1f/%.1f/%.1f%%, utilization %.1f%%, widest channel %.2f um" \
  [expr {$failures ? "FAIL" : "pass"}] $slice_share $top_share $design_share $utilization $widest]
exit [expr {$failures ? 1 : 0}]
