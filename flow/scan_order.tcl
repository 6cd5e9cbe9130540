# Scan chains in clock leaf order. Each chain keeps its flops, its ends and its synchronizer units, and is
# walked again from its first unit: the next unit is the nearest one on the current leaf net, else the
# nearest one left. Stitched by place before the tree, two chain neighbours sat on different leaf nets
# almost everywhere, and shift paths took 2,172 of the slice's 2,809 hold buffers in run S10's tree stage.
proc leaf_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the next chain member behind a net, through the buffers that placement repair put on the scan path
proc scan_next {net out_port} {
  lassign [reached_loads $net] pins ports
  foreach iterm $pins {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach bterm $ports {
    if {[$bterm getName] eq $out_port} {
      return END
    }
  }
  return NULL
}

proc chain_members {chain} {
  set in_buffer [[block] findInst scan_in_buffer_$chain]
  set out_buffer [[block] findInst scan_out_buffer_$chain]
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
    error "scan order: no scan buffers for chain $chain"
  }
  set members {}
  set net [[$in_buffer findITerm Y] getNet]
  while {1} {
    set next [scan_next $net "scan_out\[$chain\]"]
    if {$next eq "END"} break
    if {$next eq "NULL" || [llength $members] > 100000} {
      error "scan order: chain $chain breaks after [llength $members] flops"
    }
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
  return $members
}

# Buffers left without loads once their scan input moved. They stay until the next stage's session, because
# destroying a cell after the tree has been built leaves the resizer with stale drivers, and repair_design then
# crashed (signal 11 in run S11's tree stage).
proc remove_unloaded_buffers {} {
  set removed 0
  while {1} {
    set dead {}
    foreach inst [[block] getInsts] {
      if {![is_buffer $inst] || [$inst isFixed]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      if {[llength [$net getITerms]] == 1} {
        lappend dead $inst
      }
    }
    if {![llength $dead]} break
    foreach inst $dead {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "scan order: $removed unloaded buffers removed"
}

proc order_scan_chains {first chains report_name} {
  set flops {}
  set domain_of {}
  foreach inst [[block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
      dict set domain_of $inst [clock_source [$inst findITerm CLK]]
    }
  }
  set unit_of {}
  foreach unit [scan_units $flops $domain_of] {
    dict set unit_of [lindex $unit 0] $unit
  }

  set report [open [report_file $report_name] w]
  set transitions_before 0
  set transitions_after 0
  for {set chain $first} {$chain < $first + $chains} {incr chain} {
    set members [chain_members $chain]
    set units {}
    set index 0
    while {$index < [llength $members]} {
      set unit [dict get $unit_of [lindex $members $index]]
      lappend units $unit
      incr index [llength $unit]
    }
    for {set i 1} {$i < [llength $members]} {incr i} {
      if {[leaf_net [lindex $members $i]] ne [leaf_net [lindex $members $i-1]]} {
        incr transitions_before
      }
    }

    # walk
    set heads {}
    set tails {}
    set left [dict create]
    set by_leaf [dict create]
    for {set i 0} {$i < [llength $units]} {incr i} {
      set unit [lindex $units $i]
      set head [lindex $unit 0]
      dict set heads $i [list {*}[inst_centre $head] [[leaf_net $head] getName]]
      set tail [lindex $unit end]
      dict set tails $i [list {*}[inst_centre $tail] [[leaf_net $tail] getName]]
      if {$i > 0} {
        dict set left $i 1
        dict lappend by_leaf [lindex [dict get $heads $i] 2] $i
      }
    }
    set order [list 0]
    while {[dict size $left]} {
      lassign [dict get $tails [lindex $order end]] tail_x tail_y tail_leaf
      set candidates {}
      if {[dict exists $by_leaf $tail_leaf]} {
        set candidates [lmap i [dict get $by_leaf $tail_leaf] {expr {[dict exists $left $i] ? $i : [continue]}}]
        dict set by_leaf $tail_leaf $candidates
      }
      if {![llength $candidates]} {
        set candidates [dict keys $left]
      }
      set best -1
      set best_distance 0
      foreach i $candidates {
        lassign [dict get $heads $i] x y
        set distance [expr {abs($x - $tail_x) + abs($y - $tail_y)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lappend order $best
      dict unset left $best
    }
    set order [lmap i $order {lindex $units $i}]
    set ordered [concat {*}$order]

    # stitch again
    set previous [[[[block] findInst scan_in_buffer_$chain] findITerm Y] getNet]
    foreach inst $ordered {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set out_buffer [[block] findInst scan_out_buffer_$chain]
    set out_input [$out_buffer findITerm A]
    $out_input disconnect
    $out_input connect $previous
    lassign [inst_centre [lindex $ordered end]] x y
    $out_buffer setLocation $x $y
    for {set i 1} {$i < [llength $ordered]} {incr i} {
      if {[leaf_net [lindex $ordered $i]] ne [leaf_net [lindex $ordered $i-1]]} {
        incr transitions_after
      }
    }

    set domain [dict get $domain_of [lindex $ordered 0]]
    puts $report "chain $chain $domain [llength $ordered] scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $ordered {
      puts $report "  [$inst getName]"
    }
  }
  close $report
  puts "scan order: leaf net changes along the chains $transitions_before before, $transitions_after after"
}
