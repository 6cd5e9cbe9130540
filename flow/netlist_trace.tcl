proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_inverter_or_buffer {inst} {
  return [regexp {^(INV|BUF|HB|CKINV)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

# the port or instance at the root of a clock pin, through gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_inverter_or_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# the flop behind a data pin, through inverters and buffers
proc flop_behind {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return NULL
    }
    set inst [$source getInst]
    if {[is_flop $inst]} {
      return $inst
    }
    if {![is_inverter_or_buffer $inst]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# a load on the scan path: an SI pin, or inverters and buffers (hold and port buffers) that lead only to SI pins
# and scan-out ports
proc scan_path_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![is_inverter_or_buffer $inst]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  foreach load [$net getITerms] {
    if {![$load isOutputSignal] && ![scan_path_only $load]} {
      return 0
    }
  }
  return 1
}

# the only flop that a flop's output feeds, through inverters and buffers
# The scan path is left out: once the chains are stitched it loads every flop, and the reorder after the tree
# then split the top's ready synchronizer and ended chain 35 on its first stage (run T8).
proc only_flop_after {inst} {
  set net [[$inst findITerm QN] getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![scan_path_only $iterm]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      return NULL
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[is_flop $next]} {
      return [expr {[[$load getMTerm] getName] eq "D" ? $next : "NULL"}]
    }
    if {![is_inverter_or_buffer $next]} {
      return NULL
    }
    set net [[$next findITerm Y] getNet]
  }
  return NULL
}

# a synchronizer's first stage: its data comes straight from another clock
proc is_first_stage {inst} {
  set source [flop_behind [$inst findITerm D]]
  if {$source eq "NULL"} {
    return 0
  }
  return [expr {[clock_source [$source findITerm CLK]] ne [clock_source [$inst findITerm CLK]]}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# the net behind a net's buffers
proc source_net {net} {
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "NULL" || ![is_buffer [$source getInst]]} {
      return $net
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return NULL
}

# the instance pins and the ports that a net reaches through buffers
proc reached_loads {net} {
  set pins {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    lappend ports {*}[$net getBTerms]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend pins $iterm
      }
    }
  }
  return [list $pins $ports]
}

# scan units: a synchronizer's stages, in order, or one flop
proc scan_units {flops domain_of} {
  set unit_of {}
  set units {}
  foreach inst $flops {
    set source [flop_behind [$inst findITerm D]]
    if {$source eq "NULL"} continue
    if {[dict exists $domain_of $source]} {
      set source_domain [dict get $domain_of $source]
    } else {
      set source_domain [clock_source [$source findITerm CLK]]
    }
    if {$source_domain eq [dict get $domain_of $inst]} continue
    set members [list $inst]
    set next [only_flop_after $inst]
    while {$next ne "NULL" && [dict exists $domain_of $next] && ![dict exists $unit_of $next] && $next ni $members} {
      lappend members $next
      set next [only_flop_after $next]
    }
    foreach member $members {
      dict set unit_of $member [llength $units]
    }
    lappend units $members
  }
  foreach inst $flops {
    if {![dict exists $unit_of $inst]} {
      dict set unit_of $inst [llength $units]
      lappend units [list $inst]
    }
  }
  return $units
}
