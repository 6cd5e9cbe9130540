source flow/common.tcl
read_db $::env(INPUT)

# one line a shape: kind and box in um, for flow/image.py
set file [open $::env(SHAPES) w]
proc box {kind rect} {
  global file
  puts $file [format "%s %.3f %.3f %.3f %.3f" $kind [microns [$rect xMin]] [microns [$rect yMin]] \
    [microns [$rect xMax]] [microns [$rect yMax]]]
}

box die [[block] getDieArea]
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[regexp {^(SDFH|DFF)} $master]} {
    set kind flop
  } elseif {[regexp {^ICG} $master]} {
    set kind gate
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    set kind tap
  } else {
    set kind cell
  }
  box $kind [$inst getBBox]
}
foreach blockage [[block] getBlockages] {
  box blockage [$blockage getBBox]
}
foreach bterm [[block] getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      box [expr {[$bterm getSigType] eq "SIGNAL" ? "pin" : "supply"}] $shape
    }
  }
}
close $file
