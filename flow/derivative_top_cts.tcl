# The released clock tree stage of the top, with its scan output buffers put back at their ports. The stage walks
# each chain again in clock leaf order and leaves the output buffer at the chain's new last flop, which in the
# eight-slice die can lie 400 um from the port (scan_out[34] at -654.5 ps at global route, with the buffer driving
# the port net). At the port the long net is an inner one, which the stage's own repair buffers.
rename source stage_source
proc source {file args} {
  uplevel 1 [list stage_source $file {*}$args]
  if {$file eq "flow/scan_order.tcl"} {
    rename order_scan_chains released_order_scan_chains
    proc order_scan_chains {args} {
      released_order_scan_chains {*}$args
      set moved 0
      foreach inst [[block] getInsts] {
        if {![regexp {^scan_out_buffer_([0-9]+)$} [$inst getName] -> chain]} continue
        set box [[lindex [[[block] findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
        $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $inst setPlacementStatus PLACED
        incr moved
      }
      puts "cts: $moved scan output buffers at their ports"
    }
  }
}
source flow/dalton_pol_cts.tcl
