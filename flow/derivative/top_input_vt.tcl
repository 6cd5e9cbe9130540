source flow/derivative/common.tcl
source flow/report.tcl

# Input paths by threshold voltage
# One corner and the functional mode, as sign-off times them. The register that at_mean_arrival picks as the
# budgets' reference still differs between sessions, and its late arrival with it: on run F6 it launched the
# inputs at 416.8 ps at SS here, 439.0 ps in sign-off and 451.9 ps in flat timing, where grant_ready[1] read
# -5.2 ps against +29.9 ps here. So setup_target is the sign-off goal of 20 ps and 35 ps for the reference, and
# every cell but a hold buffer on an input path under it moves to its SLVT twin, which has the same footprint and
# pins, so the routing stands.
set ::env(SDC_MODE) func
load_checkpoint SS
read_constraints_after_tree
read_spef $build/5_5_fill.spef
report_corners

set setup_target 55.0
set clocks [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set inputs [lmap port [all_inputs] {
  expr {[lsearch -exact $clocks [get_full_name $port]] < 0 ? $port : [continue]}
}]
set swapped 0
for {set round 1} {$round <= 6} {incr round} {
  set cells [dict create]
  set ends 0
  foreach path [find_timing_paths -from $inputs -path_delay max -slack_max $setup_target \
                  -group_path_count 10000 -endpoint_path_count 1] {
    incr ends
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      regsub {/[^/]+$} [get_full_name $pin] {} name
      set inst [[block] findInst $name]
      if {$inst eq "NULL" || [string match hold* $name]} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(\w+)_ASAP7_75t_[LR]$} $master -> base] || [regexp {^(SDF|DFF|ICG|DLL)} $base]} continue
      dict set cells $name $base
    }
  }
  if {![dict size $cells]} break
  set count 0
  dict for {name base} $cells {
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    set twin_cell [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
    if {$twin eq "NULL" || $twin_cell eq ""} {
      error "input vt: no SLVT twin of $base"
    }
    if {[get_property $twin_cell dont_use]} continue
    [[block] findInst $name] swapMaster $twin
    incr count
  }
  incr swapped $count
  puts [format "input vt: round %d, %d input paths under %.1f ps, %d cells to SLVT" $round $ends $setup_target $count]
}
puts "input vt: $swapped cells to SLVT"
report_corners
report_checks -path_delay max -from $inputs -digits 1

save_checkpoint
