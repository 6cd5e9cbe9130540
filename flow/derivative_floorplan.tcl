# The released floorplan stage with the derivative's slice outline (specification, Eight-slice derivative). The
# slice's core takes the highest row count that keeps the die within SLICE_HEIGHT_LIMIT and puts its upper edge
# on the M4 track grid, as the released core_height does upward, and the width that the released utilization
# gives at that height, or the memory row's if wider. The top's outline is the released script's.
rename initialize_floorplan released_initialize_floorplan
proc initialize_floorplan {args} {
  global design slice_master core_margin row_height site_width core_area plan site
  if {$design ne $slice_master} {
    return [released_initialize_floorplan {*}$args]
  }
  set limit $::env(SLICE_HEIGHT_LIMIT)
  set rows [expr {int(floor(($limit - 2 * $core_margin) / $row_height + 1e-9))}]
  while {abs(fmod(($core_margin + $rows * $row_height) / 0.048 + 1e-6, 1.0)) > 1e-3} {
    incr rows -1
  }
  set height [expr {$rows * $row_height}]
  set width [snap_up [expr {max([dict get $plan row_width], $core_area / $height)}] $site_width]
  set die_width [expr {$width + 2 * $core_margin}]
  set die_height [expr {$height + 2 * $core_margin}]
  puts [format "floorplan: derivative outline, core %.3f x %.3f um (%d rows), die %.3f x %.3f um, %.1f um2" \
    $width $height $rows $die_width $die_height [expr {$die_width * $die_height}]]
  released_initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
}
source flow/floorplan.tcl
