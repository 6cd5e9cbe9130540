# hold buffers of a placed or routed level, by the pin class that each chain of them ends at
source flow/common.tcl
read_db $::env(INPUT)

proc chain_ends {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match hold* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend ends {*}[chain_ends $output]
      }
    } else {
      lappend ends $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ends $bterm
  }
  return $ends
}

proc pin_class {end} {
  global memory_masters slice_master
  if {[string match *dbBTerm* $end]} {
    return output_port
  }
  set master [[$end getInst] getMaster]
  set pin [[$end getMTerm] getName]
  if {[$master getName] in $memory_masters} {
    return memory
  }
  if {[$master getName] eq $slice_master} {
    return slice_pin
  }
  if {$pin eq "SI"} {
    return scan_shift
  }
  return functional
}

# count each chain once, at its first buffer
set counts [dict create]
set total 0
foreach inst [[block] getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set input [[$inst findITerm A] getNet]
  set driver_is_hold 0
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [string match hold* [[$iterm getInst] getName]]} {
      set driver_is_hold 1
    }
  }
  if {$driver_is_hold} continue
  set length 0
  set net [[$inst findITerm Y] getNet]
  set classes [lsort -unique [lmap end [chain_ends $net] {pin_class $end}]]
  dict incr counts [join $classes +]
}

# buffers per class follow each chain to its ends
set per_class [dict create]
foreach inst [[block] getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set classes [lsort -unique [lmap end [chain_ends $net] {pin_class $end}]]
  dict incr per_class [join $classes +]
}
puts "hold buffers: $total"
dict for {class count} $per_class {
  puts [format "hold buffers: %-24s %5d buffers, %5d chains" $class $count [dict get $counts $class]]
}
