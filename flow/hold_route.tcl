source flow/common.tcl
source flow/report.tcl

# Detailed route of the nets that the hold stage changed, skipped when it changed none. As in the reroute stage,
# the router can stop with DRT-1231 (a pin without access point) on a net that was not touched; such a net's wires
# go too, and the route starts again in a new session.
set stage [file rootname [file tail $::env(OUTPUT)]]
set pin_file [report_file ${stage}_pins.txt]
if {![info exists ::env(ROUTE_ATTEMPT)]} {
  read_db $::env(INPUT)
  set unrouted 0
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {!$unrouted} {
    puts "$stage: every net has its wires, nothing to route"
    save_checkpoint
    exit 0
  }
  puts "$stage: $unrouted nets to route"
  close [open $pin_file w]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set log $build/logs/${stage}_$attempt.log
    set status [catch {
      exec env ROUTE_ATTEMPT=$attempt openroad -exit -no_init -no_splash -threads $::env(THREADS) \
        -log $log [info script] > /dev/null 2>@1
    }]
    if {!$status} {
      puts "$stage: attempt $attempt routed"
      exit 0
    }
    set found {}
    set file [open $log]
    while {[gets $file line] >= 0} {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
        lappend found $pin
      }
    }
    close $file
    if {![llength $found]} {
      error "$stage: attempt $attempt failed, see $log"
    }
    set file [open $pin_file a]
    foreach pin $found {
      puts $file $pin
    }
    close $file
    puts "$stage: attempt $attempt stopped on [llength $found] pins without access point"
  }
  error "$stage: no route after four attempts"
}

load_checkpoint
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set file [open $pin_file]
while {[gets $file pin] >= 0} {
  set slash [string last / $pin]
  set inst [[block] findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "$stage: no instance for $pin"
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "$stage: wires of [$net getName] removed for $pin"
  }
}
close $file

detailed_route \
  -output_drc [report_file ${stage}_drc.rpt] \
  -droute_end_iter 64 \
  -verbose 1
check_antennas

save_checkpoint
