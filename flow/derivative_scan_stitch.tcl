# The released scan stitch, with each of the top's scan output buffers moved from its chain's last flop to its port.
# In the eight-slice die the top's chain 34 ends about 400 um from its port, and with the buffer at the flop that port
# net stayed unrepaired (scan_out[34] at -656.6 ps at global route). At the port, the long net is an inner one, which
# repair buffers as it does the scan inputs' nets.
rename save_checkpoint released_save_checkpoint
proc save_checkpoint {} {
  global design slice_master
  if {$design ne $slice_master} {
    foreach inst [[block] getInsts] {
      if {![regexp {^scan_out_buffer_([0-9]+)$} [$inst getName] -> chain]} continue
      set box [[lindex [[[block] findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
      $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $inst setPlacementStatus PLACED
      puts "scan stitch: scan_out_buffer_$chain at its port"
    }
  }
  released_save_checkpoint
}
source flow/scan_stitch.tcl
