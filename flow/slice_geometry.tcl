set parameter_master fakeram_256x64
set register_file_master fakeregfile_128x64

# M3 and M5 carry the pin nets out of a channel between memories
set channel_tracks_per_um [expr {1.0 / 0.036 + 1.0 / 0.048}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc signal_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      dict set nets [$net getName] 1
    }
  }
  return [dict keys $nets]
}

proc shared_nets {a b} {
  set first [signal_nets [list $a]]
  set count 0
  foreach net [signal_nets [list $b]] {
    if {$net in $first} {
      incr count
    }
  }
  return $count
}

# the 1R1W memories in pairs that face one channel: the two that share the
# most nets (address and write data) go together
proc register_file_pairs {} {
  global register_file_master
  set left [instances_of $register_file_master]
  if {[llength $left] % 2} {
    error "slice geometry: odd number of $register_file_master instances"
  }
  set pairs {}
  while {[llength $left]} {
    set best {}
    set best_shared -1
    for {set i 0} {$i < [llength $left]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $left]} {incr j} {
        set shared [shared_nets [lindex $left $i] [lindex $left $j]]
        if {$shared > $best_shared} {
          set best_shared $shared
          set best [list $i $j]
        }
      }
    }
    lassign $best i j
    lappend pairs [list [lindex $left $i] [lindex $left $j]]
    set left [lreplace [lreplace $left $j $j] $i $i]
  }
  # bucket pairs west, under the FIFO and bucket pipe; pairs that write
  # through their bit masks (the calendar) east, beside the grant pins
  set keyed {}
  foreach pair $pairs {
    lappend keyed [list [uses_masks $pair] [[lindex $pair 0] getName] $pair]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc uses_masks {pair} {
  foreach inst $pair {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[string match {wmask_in*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
    if {[dict size $nets] > 1} {
      return 1
    }
  }
  return 0
}

proc channel_width {net_count} {
  global channel_tracks_per_um
  set width [expr {$net_count / ($::env(CHANNEL_TRACK_USE) * $channel_tracks_per_um)}]
  return [snap_up $width 0.054]
}

# widths in um: parameter column, its channel, each pair with its channel, and
# the gaps between memory backs
proc slice_row_plan {} {
  global parameter_master register_file_master
  set parameter [lindex [instances_of $parameter_master] 0]
  set parameter_width [microns [[$parameter getMaster] getWidth]]
  set parameter_height [microns [[$parameter getMaster] getHeight]]
  set register_file [lindex [instances_of $register_file_master] 0]
  set register_width [microns [[$register_file getMaster] getWidth]]
  set register_height [microns [[$register_file getMaster] getHeight]]

  # the upper parameter memory faces the row over the row's height
  set parameter_nets [llength [signal_nets [list $parameter]]]
  set facing [expr {int(ceil($parameter_nets * $register_height / $parameter_height))}]
  set parameter_channel [channel_width $facing]

  # A masked pair's write data and masks branch to every lane of both memories, so their trees cross the
  # channel many times. Such a pair is sized for each memory's nets on its own, the shared ones twice.
  set pairs {}
  foreach pair [register_file_pairs] {
    if {[uses_masks $pair]} {
      set nets [tcl::mathop::+ {*}[lmap inst $pair {llength [signal_nets [list $inst]]}]]
    } else {
      set nets [llength [signal_nets $pair]]
    }
    lappend pairs [list $pair $nets [channel_width $nets]]
  }
  set gap [expr {2 * $::env(MACRO_HALO)}]
  set row_width [expr {$parameter_width + $parameter_channel}]
  foreach pair $pairs {
    set row_width [expr {$row_width + 2 * $register_width + [lindex $pair 2]}]
  }
  set row_width [expr {$row_width + $gap * ([llength $pairs] - 1)}]
  return [dict create parameter_width $parameter_width parameter_height $parameter_height \
    parameter_nets $facing parameter_channel $parameter_channel \
    register_width $register_width register_height $register_height \
    pairs $pairs gap $gap row_width $row_width]
}
