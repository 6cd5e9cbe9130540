# The updated kit for the eight-slice derivative's stages: its Liberty, don't-use list and layer values come
# through the kit ECO's own setup, and every RC estimate takes the updated values. The kit update raises the
# M2 to M5 layer capacitance by 10% but keeps the installed signal wire average, which placement, repair and
# global-route estimates use; here that average takes the same raise as its layers (design review, row V3).
source flow/eco_common.tcl

# $(1) file, kind signal or clock: the set_wire_rc values that a setRC file gives
proc wire_average {file kind} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp "set_wire_rc -$kind -resistance (\\S+) -capacitance (\\S+)" $text -> resistance capacitance]} {
    error "derivative kit: no $kind wire average in $file"
  }
  return [list $resistance $capacitance]
}

proc layer_capacitance {file layer} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp "set_layer_rc -layer $layer -resistance \\S+ -capacitance (\\S+)" $text -> capacitance]} {
    error "derivative kit: no $layer values in $file"
  }
  return $capacitance
}

# the raise of the signal layers' capacitance, M2 to M5, from the installed to the updated values
proc capacitance_raise {} {
  set installed 0.0
  set updated 0.0
  foreach layer {M2 M3 M4 M5} {
    set installed [expr {$installed + [layer_capacitance $::platform/setRC.tcl $layer]}]
    set updated [expr {$updated + [layer_capacitance $::kit/setRC.tcl $layer]}]
  }
  return [expr {$updated / $installed}]
}

proc set_parasitics {} {
  # layers at the updated values
  source $::kit/setRC.tcl
  set raise [capacitance_raise]
  lassign [wire_average $::platform/setRC.tcl signal] resistance capacitance
  set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $raise}]
  # the tree runs on M5, at its updated values
  set_wire_rc -clock -layer M5
  if {![info exists ::rc_printed]} {
    set ::rc_printed 1
    puts [format "rc: signal wire average %.5g ohm/um, %.5g fF/um installed; %.5g fF/um updated (M2 to M5 raise %.4f)" \
      $resistance [expr {$capacitance}] [expr {$capacitance * $raise}] $raise]
    puts [format "rc: clock wires on M5, %.5g fF/um installed, %.5g fF/um updated" \
      [layer_capacitance $::platform/setRC.tcl M5] [layer_capacitance $::kit/setRC.tcl M5]]
  }
}
