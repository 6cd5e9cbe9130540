# the updated kit's libraries and wire estimates come with the ECO's own setup
if {$::env(HANDOFF_KIT) eq "updated"} {
  source flow/eco_common.tcl
} else {
  source flow/common.tcl
}

set mode $::env(SDC_MODE)
set out $::env(HANDOFF)
file mkdir $out

# the mean clock arrival that the constraints measure needs the wires, and
# the reference register is chosen for all three corners at once
read_db $::env(INPUT)
read_timing {SS TT FF}
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $out/${design}_$mode.sdc
puts "handoff: $design $mode constraints written"
if {$mode ne "func"} {
  exit
}

# timing view constraints
# write_timing_model counts a port's driving cell into every arc, so the views
# are written from the functional constraints without set_driving_cell
set file [open $out/${design}_func.sdc]
set lines [split [read $file] "\n"]
close $file
set kept {}
set command {}
set dropped 0
foreach line $lines {
  lappend command $line
  if {[string match {*\\} $line]} continue
  if {[string match "set_driving_cell *" [lindex $command 0]]} {
    incr dropped
  } else {
    lappend kept {*}$command
  }
  set command {}
}
if {!$dropped} {
  error "handoff: no set_driving_cell in the functional constraints of $design"
}
set file [open $::env(VIEW_SDC) w]
puts -nonewline $file [join $kept "\n"]
close $file
puts "handoff: $design view constraints without $dropped driving cells"

# netlist with every physical cell and the supplies
write_verilog -include_pwr_gnd $out/${design}_physical.v

# pin order
set die [[block] getDieArea]
set pins {}
set supplies {}
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  set type [string tolower [$bterm getSigType]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {[microns [expr {[$box xMin] + [$box xMax]}]] / 2}]
      set y [expr {[microns [expr {[$box yMin] + [$box yMax]}]] / 2}]
      if {$type in {power ground}} {
        lappend supplies [list $name $type $layer $x $y]
        continue
      }
      if {[$box yMax] >= [$die yMax]} {
        set edge north
        set key $x
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set key [expr {-$y}]
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set key $x
      } elseif {[$box xMin] <= [$die xMin]} {
        set edge west
        set key [expr {-$y}]
      } else {
        error "handoff: pin $name at ($x, $y) um is on no edge"
      }
      lappend pins [list $edge $key $name [string tolower [$bterm getIoType]] $layer $x $y]
    }
  }
}
set file [open $out/${design}_pins.txt w]
puts $file [format "%-6s %5s  %-22s %-7s %-5s %9s %9s" edge order pin dir layer x_um y_um]
foreach edge {north east south west} {
  set order 0
  foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge key name direction layer x y
    incr order
    puts $file [format "%-6s %5d  %-22s %-7s %-5s %9.3f %9.3f" $edge $order $name $direction $layer $x $y]
  }
  puts "handoff: $design $edge edge $order pins"
}
set order 0
foreach supply [lsort -index 0 [lsort -real -index 3 $supplies]] {
  lassign $supply name type layer x y
  incr order
  puts $file [format "%-6s %5d  %-22s %-7s %-5s %9.3f %9.3f" grid $order $name $type $layer $x $y]
}
close $file

# scan chains
proc read_chains {path} {
  set chains {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> chain]} {
      dict set chains $chain [list $line]
    } elseif {[info exists chain]} {
      dict lappend chains $chain $line
    }
  }
  close $file
  if {![dict size $chains]} {
    error "handoff: no chain in $path"
  }
  return $chains
}

proc buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# the port that reaches a block pin through buffers, or nothing
proc port_before {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![buffer $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc port_after {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads [$other getInst]
      }
    }
    if {[llength $loads] != 1 || ![buffer [lindex $loads 0]]} {
      return ""
    }
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
  return ""
}

set own_chains [read_chains $::env(SCAN_REPORT)]
set file [open $out/${design}_scan_chains.txt w]
if {$design eq $slice_master} {
  dict for {chain lines} $own_chains {
    puts $file [join $lines "\n"]
  }
} else {
  # a slice's chains run between top ports, and their flops are listed in the
  # slice's own file
  set slice_chains [read_chains $::env(SLICE_SCAN_REPORT)]
  set through {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    dict for {chain lines} $slice_chains {
      set in [port_before [$inst findITerm "scan_in\[$chain\]"]]
      set out_port [port_after [$inst findITerm "scan_out\[$chain\]"]]
      if {![regexp {^scan_in\[(\d+)\]$} $in -> index] || $out_port ne "scan_out\[$index\]"} {
        error "handoff: [$inst getName] chain $chain runs from '$in' to '$out_port'"
      }
      lassign [lindex $lines 0] word number clock length
      dict set through $index "chain $index $clock $length scan_in\[$index\] scan_out\[$index\] [$inst getName] chain $chain"
    }
  }
  set ports [llength [lsearch -all [lmap bterm [[block] getBTerms] {$bterm getName}] {scan_in\[*\]}]]
  for {set index 0} {$index < $ports} {incr index} {
    if {[dict exists $through $index]} {
      puts $file [dict get $through $index]
    } elseif {[dict exists $own_chains $index]} {
      puts $file [join [dict get $own_chains $index] "\n"]
    } else {
      puts $file "chain $index none 0 scan_in\[$index\] scan_out\[$index\] unused"
    }
  }
  puts "handoff: $design [dict size $through] chains through slices, [dict size $own_chains] of its own, $ports scan ports"
}
close $file
