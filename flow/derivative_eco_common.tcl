# Steps that the derivative's ECO stages on a routed database share, after flow/common.tcl. The earlier stages
# (flow/derivative_eco.tcl, flow/derivative_clock_eco.tcl, flow/derivative_setup.tcl) still hold their own copies,
# since a change to their text would start the top's chain again from stage 5_6; later stages source this file.

# Record every cell's master and location, and run the detailed placer once with every cell held: insert_buffer
# legalises each new buffer through it, which stops (signal 8 in dpl::Opendp::pointOffMacro) unless it has run in
# the session. Returns the record, {name {master location}}.
proc eco_hold_placement {} {
  set before [dict create]
  set held {}
  foreach inst [[block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  return $before
}

# Legalise the cells that are not in the record around the others, which stay where they are, and take the wires
# off every signal and clock net of a new cell and off the nets named in extra ({name net}), so that the
# incremental global route and the next route stage wire them again. Returns how many nets lost their wires.
proc eco_legalise_new_cells {before {extra {}}} {
  set held {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement -max_displacement {1000 300}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set touched $extra
  foreach inst [[block] getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $touched]
}
