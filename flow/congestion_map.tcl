source flow/common.tcl
read_db $::env(INPUT)

# usage over capacity of each gcell, summed over the routing layers of each direction and the worse direction
# taken, as shapes for flow/congestion_image.py
set grid [[block] getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set layers {}
foreach name [split [string map {M ""} $::env(ROUTING_LAYERS)] -] {
  lappend bounds $name
}
for {set level [lindex $bounds 0]} {$level <= [lindex $bounds 1]} {incr level} {
  lappend layers [[ord::get_db_tech] findLayer M$level]
}
set die [[block] getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]

set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc in_macro {x y} {
  global macros
  foreach box $macros {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

set file [open $::env(SHAPES) w]
set bins {0.5 0.7 0.85 1.0}
set counts [lrepeat 5 0]
set worst 0.0
set worst_at {}
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
    set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
    if {[in_macro $x $y]} continue
    set ratio 0.0
    foreach direction {HORIZONTAL VERTICAL} {
      set capacity 0
      set usage 0
      foreach layer $layers {
        if {[$layer getDirection] ne $direction} continue
        incr capacity [expr {int([$grid getCapacity $layer $i $j])}]
        incr usage [expr {int([$grid getUsage $layer $i $j])}]
      }
      if {$capacity > 0} {
        set ratio [expr {max($ratio, double($usage) / $capacity)}]
      } elseif {$usage > 0} {
        set ratio 2.0
      }
    }
    set bin 0
    foreach bound $bins {
      if {$ratio > $bound} {
        incr bin
      }
    }
    lset counts $bin [expr {[lindex $counts $bin] + 1}]
    if {$ratio > $worst} {
      set worst $ratio
      set worst_at [list [microns [lindex $xs $i]] [microns [lindex $ys $j]]]
    }
    puts $file [format "c%d %.3f %.3f %.3f %.3f" $bin [microns [lindex $xs $i]] [microns [lindex $ys $j]] \
      [microns [lindex $xs $i+1]] [microns [lindex $ys $j+1]]]
  }
}
foreach box $macros {
  puts $file [format "macro %.3f %.3f %.3f %.3f" {*}[lmap value $box {microns $value}]]
}
close $file
puts [format "congestion: gcells outside the macros, up to 50%% %d, 50 to 70%% %d, 70 to 85%% %d, 85 to 100%% %d, over 100%% %d" {*}$counts]
puts [format "congestion: worst %.0f%% at gcell (%.1f, %.1f) um" [expr {100 * $worst}] {*}$worst_at]
