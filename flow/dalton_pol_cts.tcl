source flow/common.tcl
source flow/report.tcl
load_checkpoint {SS FF}
estimate_parasitics -placement

source flow/clock_levelling.tcl
source flow/netlist_trace.tcl
source flow/scan_order.tcl

proc place_clock_buffer {name cell x y input output} {
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create [block] $master $name]
  $inst setLocation [dbu [expr {$x - [microns [$master getWidth]] / 2}]] [dbu [expr {$y - [microns [$master getHeight]] / 2}]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  return $net
}

# the trunk and the top's tree use SLVT buffers, which took about 45 ps off
# the slice pins against the LVT set that the slice uses
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set trunk_cell BUFx16f_ASAP7_75t_SL
set spine_cell BUFx24_ASAP7_75t_SL
set delay_cell [lindex $tree_buffers 0]

# slice clock pins
set slice_pins {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  set iterm [$inst findITerm core_clk]
  set box [$iterm getBBox]
  lappend slice_pins [list $iterm [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set pin_xs [lmap pin $slice_pins {lindex $pin 1}]
set pin_ys [lmap pin $slice_pins {lindex $pin 2}]
set spine_x [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2}]
set spine_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
puts [format "cts: %d slice clock pins, spine centre %.2f %.2f" [llength $slice_pins] $spine_x $spine_y]

# register tree
# The slice pins come off core_clk first, so that the builder sees only the
# top's registers and clock gates. Its own latency balancing is left off
# (-no_insertion_delay) because it put the gates on a tree of their own and
# clocked the free registers up to 100 ps after the gated ones. The leaf nets
# are levelled below instead.
foreach pin $slice_pins {
  [lindex $pin 0] disconnect
}

# clock gates by spine region
# Some gates clock registers spread over 260 um of spine, and their gated
# trees came out up to 125 ps after the median. Each gate gets a copy in
# every region between the slice columns that holds its registers, and each
# copy sits at the middle of its own registers.
set column_xs [lsort -real -unique [lmap x $pin_xs {expr {round($x)}}]]
set boundaries {}
for {set i 1} {$i < [llength $column_xs]} {incr i} {
  lappend boundaries [expr {([lindex $column_xs $i-1] + [lindex $column_xs $i]) / 2.0}]
}
set copies 0
foreach gate [[block] getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  if {[[[$gate findITerm CLK] getNet] getName] ne "core_clk"} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  set regions [dict create]
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set region [llength [lmap boundary $boundaries {if {$x > $boundary} {set boundary} else continue}]]
    dict lappend regions $region $iterm
  }
  set first 1
  foreach region [lsort -integer [dict keys $regions]] {
    set loads [dict get $regions $region]
    if {$first} {
      set copy $gate
      set first 0
    } else {
      set copy [odb::dbInst_create [block] [$gate getMaster] [$gate getName]_region_$region]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set copy_net [clock_net [$gated_net getName]_region_$region]
      [$copy findITerm GCLK] connect $copy_net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr copies
    }
    set xs [lmap iterm $loads {microns [[[$iterm getInst] getBBox] xMin]}]
    set ys [lmap iterm $loads {microns [[[$iterm getInst] getBBox] yMin]}]
    $copy setLocation [dbu [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]] \
      [dbu [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    $copy setPlacementStatus PLACED
  }
}
puts "cts: $copies clock gate copies for spine regions"

repair_clock_inverters
clock_tree_synthesis \
  -buf_list $tree_buffers \
  -root_buf $trunk_cell \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -no_insertion_delay \
  -repair_clock_nets

# ring_clk buffers
# The builder's H-tree for the 65 ring_clk registers put leaf buffers in the slice channels, up to 40 um from
# their loads, which gave 179 ps of clock slew at TT in run T6. Each buffer moves to the middle of its loads,
# leaves first.
set ring_buffers {}
foreach inst [[block] getInsts] {
  if {[regexp {^clkbuf_(\d+)_.*ring_clk} [$inst getName]  -> level]} {
    lappend ring_buffers [list $level $inst]
  }
}
foreach item [lsort -integer -decreasing -index 0 $ring_buffers] {
  set inst [lindex $item 1]
  set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set iterm
  }]
  set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
  $inst setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}
puts "cts: [llength $ring_buffers] ring_clk buffers moved to their loads"
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# clock entry and spine root
# the port's driving cell is too weak for the wire down to the spine, so a
# trunk buffer at the port drives it
set port_net [[block] findNet core_clk]
set spine_net [clock_net core_clk_spine]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $spine_net
}
set register_roots [lmap iterm [$spine_net getITerms] {
  format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
}]
set port_box [[[block] findBTerm core_clk] getBBox]
set entry_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set entry_y [microns [expr {[[[block] getCoreArea] yMax] - [dbu 1.0]}]]
set trunk_net [clock_net core_clk_trunk]
place_clock_buffer clock_entry $trunk_cell $entry_x $entry_y $port_net $trunk_net
place_clock_buffer clock_spine_root $spine_cell $spine_x $spine_y $trunk_net $spine_net

# slice taps
# one tap a column of slices, in the spine between the north and south pins
set columns [dict create]
foreach pin $slice_pins {
  dict lappend columns [expr {round([lindex $pin 1])}] $pin
}
set column 0
set taps {}
foreach key [lsort -integer [dict keys $columns]] {
  set tap_net [clock_net core_clk_slice_$column]
  set tap_pins {}
  foreach pin [dict get $columns $key] {
    set iterm [lindex $pin 0]
    $iterm connect $tap_net
    lappend tap_pins [[$iterm getInst] getName]/core_clk
  }
  set x [lindex [dict get $columns $key] 0 1]
  place_clock_buffer clock_slice_tap_$column $trunk_cell $x $spine_y $spine_net $tap_net
  lappend taps [list $column $x $tap_pins]
  incr column
}
set all_slice_pins [concat {*}[lmap tap $taps {lindex $tap 2}]]
estimate_parasitics -placement
lassign [arrival_range $all_slice_pins] early late
puts [format "cts: slice clock pins %.1f to %.1f ps before levelling" $early $late]

# register leaf nets
set leaf_nets [dict create]
foreach inst [[block] getInsts] {
  if {![regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} continue
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {$pin eq ""} continue
  if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
  dict lappend leaf_nets [[[$inst findITerm CLK] getNet] getName] [$inst getName]/CLK
}
set registers [concat {*}[dict values $leaf_nets]]
set sorted [lsort -real [lmap pin $registers {late_arrival $pin}]]
set median [lindex $sorted [expr {[llength $sorted] / 2}]]
puts [format "cts: %d core_clk registers on %d leaf nets, %.1f to %.1f ps, median %.1f ps" \
  [llength $registers] [dict size $leaf_nets] [lindex $sorted 0] [lindex $sorted end] $median]

# leaf levelling
# the free registers sit one clock gate and one gated level closer to the
# root than the gated ones, so every leaf net below the median is delayed up to it
set groups {}
dict for {net pins} $leaf_nets {
  if {[arrival_middle $pins] >= $median} continue
  set xs [lmap pin $pins {microns [[[[block] findInst [file dirname $pin]] getBBox] xMin]}]
  set ys [lmap pin $pins {microns [[[[block] findInst [file dirname $pin]] getBBox] yMin]}]
  set x [expr {[tcl::mathfunc::min {*}$xs] / 2 + [tcl::mathfunc::max {*}$xs] / 2}]
  set y [expr {[tcl::mathfunc::min {*}$ys] / 2 + [tcl::mathfunc::max {*}$ys] / 2}]
  lappend groups [list clock_leaf_delay_[llength $groups] $pins $pins $x $y]
}
set counts [level_groups $groups $median]
set levelled [concat {*}[lmap group $groups {lindex $group 2}]]
set sorted [lsort -real [lmap pin $registers {late_arrival $pin}]]
set median [lindex $sorted [expr {[llength $sorted] / 2}]]
puts [format "cts: %d delay cells on %d leaf nets, core_clk registers %.1f to %.1f ps, median %.1f ps" \
  [tcl::mathop::+ 0 {*}[dict values $counts]] [llength $groups] [lindex $sorted 0] [lindex $sorted end] $median]

# slice internal latency
# the view's clock tree paths give the slice's own early and late latency
# from its clock pin, and the top's registers are aimed at its middle
set view [open $::env(SLICE_VIEWS)/${slice_master}_SS.lib]
set text [read $view]
close $view
set start [string first {pin("core_clk")} $text]
set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
foreach kind {min max} {
  if {![regexp -start $start [string map [list KIND $kind] $pattern] $text -> internal_$kind]} {
    error "cts: no ${kind}_clock_tree_path on core_clk in the $slice_master SS view"
  }
}
set internal_middle [expr {($internal_min + $internal_max) / 2}]
puts [format "cts: slice internal latency %.1f to %.1f ps" $internal_min $internal_max]

# slice pins to the registers
# Each column is delayed to the latest one, or further when the registers are
# later than the slice leaves. The registers are counted by their median,
# because a few late gated branches would pull the middle of their range.
set slice_target [expr {max([lindex [arrival_range $all_slice_pins] 1], $median - $internal_middle)}]
set groups [lmap tap $taps {
  lassign $tap column x tap_pins
  list clock_slice_delay_$column clock_slice_tap_$column/A $tap_pins $x $spine_y
}]
set counts [level_groups $groups $slice_target]
foreach tap $taps {
  lassign $tap column x tap_pins
  lassign [arrival_range $tap_pins] early late
  puts [format "cts: slice column %d, %d delay cells, %.1f to %.1f ps against %.1f ps" \
    $column [dict get $counts clock_slice_delay_$column] $early $late $slice_target]
}
lassign [arrival_range $all_slice_pins] slice_early slice_late

# registers to the slice pins
set register_target [expr {($slice_early + $slice_late) / 2 + $internal_middle}]
set root [[block] findInst [file dirname [lindex $register_roots 0]]]
set box [$root getBBox]
set counts [level_groups [list [list clock_register_delay $register_roots $levelled [microns [$box xMin]] [microns [$box yMin]]]] $register_target]
set count [dict get $counts clock_register_delay]
lassign [arrival_range $registers] early late
puts [format "cts: %d delay cells at the register root, core_clk registers %.1f to %.1f ps against %.1f ps" \
  $count $early $late $register_target]
foreach pin [concat clock_entry/A clock_entry/Y clock_spine_root/Y \
               [lmap tap $taps {format clock_slice_tap_%d/A [lindex $tap 0]}] $all_slice_pins] {
  puts [format "cts: trunk %s %.1f ps" $pin [late_arrival $pin]]
}

order_scan_chains 32 4 scan_chains.txt
detailed_placement
global_connect

# the port budgets now count from the built tree, so the constraints are read again
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_tree clock_tree_built

# setup, then hold at both corners
repair_design
repair_timing -setup -verbose
# a scan hop between two leaf nets can take a hold buffer or two
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -verbose
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_tree clock_tree_repaired
lassign [arrival_range $all_slice_pins] early late
puts [format "cts: slice clock pins %.1f to %.1f ps" $early $late]
lassign [arrival_range $registers] early late
puts [format "cts: core_clk registers %.1f to %.1f ps" $early $late]
report_corners

save_checkpoint
