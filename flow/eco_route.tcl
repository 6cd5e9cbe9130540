source flow/eco_common.tcl
read_db $::env(INPUT)
set_layers

# a pin that an earlier attempt found without an access point has its net routed afresh, wires and all
set unreached $build/$::env(STAGE)_unreached.txt
if {[file exists $unreached]} {
  set handle [open $unreached]
  foreach pin [split [string trim [read $handle]] "\n"] {
    set slash [string last / $pin]
    set inst [[block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco route: [$net getName] routed afresh for $pin"
  }
  close $handle
}

# the flow's own router settings
detailed_route \
  -output_drc [report_file route_drc_$::env(STAGE).rpt] \
  -droute_end_iter 64 \
  -drc_report_iter_step 5 \
  -verbose 1
check_antennas

# every signal net with two pins or more must have wires again
set unrouted {}
foreach net [[block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "eco route: [llength $unrouted] nets without wires, first [lrange $unrouted 0 9]"
}

save_checkpoint
