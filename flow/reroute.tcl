source flow/common.tcl
source flow/report.tcl

# Detailed route of the repaired nets. The router can stop with DRT-1231 (a pin without access point) on a
# net that repair never touched. Such a net's wires go too, and the route starts again in a new session.
set pin_file [report_file reroute_pins.txt]
if {![info exists ::env(REROUTE_ATTEMPT)]} {
  close [open $pin_file w]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set log $build/logs/5_4_reroute_$attempt.log
    set status [catch {
      exec env REROUTE_ATTEMPT=$attempt openroad -exit -no_init -no_splash -threads $::env(THREADS) \
        -log $log [info script] > /dev/null 2>@1
    }]
    if {!$status} {
      puts "reroute: attempt $attempt routed"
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
      error "reroute: attempt $attempt failed, see $log"
    }
    set file [open $pin_file a]
    foreach pin $found {
      puts $file $pin
    }
    close $file
    puts "reroute: attempt $attempt stopped on [llength $found] pins without access point"
  }
  error "reroute: no route after four attempts"
}

load_checkpoint
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set file [open $pin_file]
while {[gets $file pin] >= 0} {
  set slash [string last / $pin]
  set inst [[block] findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "reroute: no instance for $pin"
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "reroute: wires of [$net getName] removed for $pin"
  }
}
close $file

detailed_route \
  -output_drc [report_file reroute_drc.rpt] \
  -droute_end_iter 64 \
  -verbose 1
check_antennas

save_checkpoint
