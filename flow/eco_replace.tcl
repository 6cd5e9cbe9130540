source flow/eco_common.tcl
read_db $::env(INPUT)
set_layers
remove_fillers

# At the top, every slice placement takes the ECO'd slice's abstract in place of the frozen one, whose
# obstructions stand 0.144 um taller (run K2). The abstract is read as a library of its own, each placement
# swaps to it, and the frozen library goes.
if {$design ne $slice_master} {
  set frozen_master [[ord::get_db] findMaster $slice_master]
  set frozen_lib [$frozen_master getLib]
  # the copy's name names the library; it is deleted once read, since the GDS writer reads every LEF beside
  # the DEF and would find the slice twice
  set copy $build/${slice_master}_eco.lef
  file copy -force $::env(SLICE_VIEWS)/$slice_master.lef $copy
  read_lef $copy
  file delete $copy
  set eco_lib [[ord::get_db] findLib ${slice_master}_eco]
  if {$eco_lib eq "NULL" || [set eco_master [$eco_lib findMaster $slice_master]] eq "NULL"} {
    error "eco replace: no $slice_master in $copy"
  }
  set swapped 0
  foreach inst [[block] getInsts] {
    if {[$inst getMaster] eq $frozen_master} {
      if {![$inst swapMaster $eco_master]} {
        error "eco replace: [$inst getName] does not take the ECO'd $slice_master abstract"
      }
      incr swapped
    }
  }
  odb::dbLib_destroy $frozen_lib
  if {[[ord::get_db] findMaster $slice_master] ne $eco_master} {
    error "eco replace: the frozen $slice_master abstract is still read"
  }
  puts "eco replace: $swapped slice placements on the ECO'd abstract"
}

set changed {}
set counts [dict create]

# an XOR2 becomes NOR2 into AOI21, an XNOR2 NAND2 into OAI21, in the same Vt and row
proc split_gate {inst name first second vt} {
  global changed
  set a [[$inst findITerm A] getNet]
  set b [[$inst findITerm B] getNet]
  set y [[$inst findITerm Y] getNet]
  lassign [$inst getLocation] x row_y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set middle [odb::dbNet_create [block] ${name}_mid]
  set front [odb::dbInst_create [block] [[ord::get_db] findMaster ${first}_ASAP7_75t_$vt] ${name}_in]
  set back [odb::dbInst_create [block] [[ord::get_db] findMaster ${second}_ASAP7_75t_$vt] ${name}_out]
  [$front findITerm A] connect $a
  [$front findITerm B] connect $b
  [$front findITerm Y] connect $middle
  [$back findITerm A1] connect $a
  [$back findITerm A2] connect $b
  [$back findITerm B] connect $middle
  [$back findITerm Y] connect $y
  $front setOrient $orient
  $front setLocation $x $row_y
  $back setOrient $orient
  $back setLocation [expr {$x + [[$front getMaster] getWidth]}] $row_y
  foreach part [list $front $back] {
    $part setPlacementStatus PLACED
    lappend changed $part
  }
}

set index 0
foreach inst [banned_instances] {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> base vt]} {
    error "eco replace: no rule for $master ([$inst getName])"
  }
  dict incr counts $master
  incr index
  switch -glob $base {
    INV* {
      $inst swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_$vt]
      lappend changed $inst
    }
    XOR2* {
      split_gate $inst eco_xor$index NOR2x1 AOI21x1 $vt
    }
    XNOR2* {
      split_gate $inst eco_xnor$index NAND2x1 OAI21x1 $vt
    }
    default {
      error "eco replace: no rule for $master ([$inst getName])"
    }
  }
}
dict for {master count} $counts {
  puts "eco replace: $master $count"
}
puts "eco replace: [llength $changed] cells placed or resized"

# only the new and resized cells may move
set moved [dict create]
foreach inst $changed {
  dict set moved [$inst getName] 1
}
set held {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement -max_displacement {1000 300}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the next stage routes every net again from a clean start, so no wire is mended here
global_connect

if {[llength [banned_instances]]} {
  error "eco replace: [llength [banned_instances]] banned cells left"
}
save_checkpoint
