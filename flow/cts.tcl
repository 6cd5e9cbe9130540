source flow/common.tcl
source flow/report.tcl
source flow/slice_geometry.tcl
load_checkpoint {SS FF}
estimate_parasitics -placement

# an ICGx1 drives a memory clock pin with a 380 ps slew at SS, and the tree
# builder then delays every register branch to match it; the gates in front
# of the memories are made x4 first
set db [ord::get_db]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ni $memory_masters} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set gate [$driver getInst]
      if {[regexp {^ICGx[0-9]_ASAP7_75t_(\w+)$} [[$gate getMaster] getName] -> vt]} {
        $gate swapMaster [$db findMaster ICGx4_ASAP7_75t_$vt]
        puts "cts: [$gate getName] to ICGx4 for [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}

# memory clock gates
# the placer can leave a gate 70 um from the one memory pin that it drives, which made that memory clock 100 ps
# late at global route. A parameter memory's gate stands beside its pin. The 1R1W memories' pins lie at the far
# end of channels sized for their data nets, so their gates stand below the channel mouth.
set mouth_clearance 6.0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $memory_masters} continue
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$master eq $parameter_master} {
      set outward [expr {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x ? -1 : 1}]
      set x [expr {$pin_x + $outward * [dbu 2.0]}]
      set y $pin_y
    } else {
      set x $pin_x
      set y [expr {[$outline yMin] - [dbu $mouth_clearance]}]
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set gate [$driver getInst]
      if {![string match ICG* [[$gate getMaster] getName]]} continue
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      puts [format "cts: %s to %.1f %.1f for %s/%s" [$gate getName] [microns $x] [microns $y] \
        [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
}
detailed_placement

# tree
# with two corners loaded the builder finds no layout for its dummy loads
# (CTS-0118), so it goes without them. Clusters of the default 50 um gave
# leaf nets of 110 ps at global route, so they are kept to 30 um.
repair_clock_inverters
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable \
  -sink_clustering_max_diameter 30 \
  -dont_use_dummy_load \
  -repair_clock_nets
estimate_parasitics -placement
detailed_placement
global_connect

# the port budgets now count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_tree clock_tree_built

# setup, then hold at both corners; the margin covers the step from placement
# parasitics to extracted ones and the few ps that flat timing adds
repair_design
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_tree clock_tree_repaired
report_corners

save_checkpoint
