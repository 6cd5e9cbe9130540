set slice_master pol_slice
set top dalton_pol
set corners {SS FF}
set modes {func shift}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set slice_netlist [expr {[info exists ::env(SLICE_NETLIST)] ? $::env(SLICE_NETLIST) : "build/$slice_master/6_final.v"}]
set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "build/$top/6_final.v"}]
set slice_spef [expr {[info exists ::env(SLICE_SPEF)] ? $::env(SLICE_SPEF) : "build/$slice_master/6_final.spef"}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "build/$top/6_final.spef"}]

proc stop {message} {
  puts "flat timing: FAIL $message"
  exit 1
}

foreach {level file} [list $slice_master $slice_netlist $top $top_netlist] {
  if {![file exists $file]} {
    stop "no netlist for $level ($file)"
  }
}
foreach {level file} [list $slice_master $slice_spef $top $top_spef] {
  if {![file exists $file]} {
    stop "no parasitics for $level ($file)"
  }
}

# one session a mode, because the constraints of one mode can't be taken back
if {![info exists ::env(SIGNOFF_MODE)]} {
  set failures 0
  set figures {}
  foreach mode $modes {
    set ::env(SIGNOFF_MODE) $mode
    set log build/checks/flat_timing_$mode.log
    file mkdir build/checks
    set status [catch {exec sta -no_init -no_splash -exit [info script] > $log 2>@1} message]
    set found 0
    set slew_found 0
    set file [open $log]
    while {[gets $file line] >= 0} {
      if {[string match "flat timing:*" $line]} {
        puts $line
      }
      if {[regexp {^flat timing: (pass|FAIL) (\S+) (\S+) setup WNS (\S+) TNS (\S+) hold WNS (\S+) TNS (\S+)} $line -> verdict corner line_mode]} {
        incr found
        lappend figures $line_mode/$corner
      }
      if {[regexp {^flat timing: (pass|FAIL) \S+ slew: \d+ pins} $line]} {
        incr slew_found
      }
    }
    close $file
    # a slack miss exits 1 after its figures; anything short of them is a stop
    if {$found != [llength $corners] || $slew_found != 1} {
      puts "flat timing: FAIL $mode, $found of [llength $corners] corners and $slew_found slew counts reported, see $log"
      incr failures
    } elseif {$status} {
      incr failures
    }
  }
  puts "flat timing: [expr {$failures ? "FAIL" : "pass"}], [llength $figures] mode and corner pairs timed flat ([join $figures {, }])"
  exit [expr {$failures ? 1 : 0}]
}

set mode $::env(SIGNOFF_MODE)

# both corners, memories by their typical view
define_corners {*}$corners
foreach corner $corners {
  foreach vt {L R SL} {
    set name ${vt}VT_$corner
    foreach group [list AO_${name}_nldm_211120 INVBUF_${name}_nldm_220122 OA_${name}_nldm_211120 SIMPLE_${name}_nldm_211120] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$group.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${name}_nldm_220123.lib
  }
  foreach master {fakeregfile_128x64 fakeram_256x64} {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

# the slices as netlists, so that the top links flat
read_verilog $slice_netlist
read_verilog $top_netlist
link_design $top
set slices [get_cells -filter "ref_name == $slice_master" *]
if {![llength $slices]} {
  stop "no $slice_master instance in $top_netlist"
}

set ::clock_tree_built 1
read_sdc constraints/$top.sdc

# parasitics after the constraints, which set the port loads
# one extraction serves both corners, and read per corner with -path it left
# most slice drivers unannotated, so each file is read once for all corners
read_spef $top_spef
foreach inst $slices {
  read_spef -path [get_full_name $inst] $slice_spef
}

# every driven net must carry parasitics, or the slack means nothing
# an input port that nothing reads has no net to extract, and is left out
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "$mode: unreadable parasitic annotation report"
}
set missing {}
set unread 0
set listing [lindex [regexp -inline {Found \d+ unannotated drivers.(.*?)Found \d+ partially} $annotation] 1]
foreach name [split [string trim $listing] \n] {
  set name [string trim $name]
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    set net [get_nets -quiet $name]
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr unread
      continue
    }
  }
  lappend missing $name
}
if {[llength $missing] || $unread + [llength $missing] != $unannotated} {
  stop "$mode: [llength $missing] drivers without parasitics ([lrange $missing 0 4]), $unread unread inputs of $unannotated"
}
puts "flat timing: $mode, every driver annotated but $unread unread input ports"

set failures 0
foreach corner $corners {
  set setup [worst_slack -corner $corner -max]
  set hold [worst_slack -corner $corner -min]
  set setup_total [total_negative_slack -corner $corner -max]
  set hold_total [total_negative_slack -corner $corner -min]
  foreach value [list $setup $hold $setup_total $hold_total] {
    if {![string is double -strict $value]} {
      stop "$mode $corner: no slack figure ($value)"
    }
  }
  set ok [expr {$setup >= 0 && $hold >= 0}]
  if {!$ok} {
    incr failures
  }
  puts [format "flat timing: %s %s %s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f ps, %d slices" \
    [expr {$ok ? "pass" : "FAIL"}] $corner $mode $setup $setup_total $hold $hold_total [llength $slices]]
  if {!$ok} {
    report_checks -corner $corner -path_delay [expr {$setup < 0 ? "max" : "min"}] -digits 1
  }
}

# Slew against the cells' own limits, across the slice boundary too: a hardened level's sign-off sees a slice
# pin only through its view, so a slew that the top puts on a slice input shows only here.
set slews [sta::max_slew_violation_count]
if {![string is integer -strict $slews]} {
  stop "$mode: no slew violation count ($slews)"
}
sta::redirect_string_begin
report_check_types -max_slew -violators
set listing [sta::redirect_string_end]
set worst {}
foreach line [split $listing \n] {
  if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
    lappend worst "$pin $slew/$limit"
  }
}
if {$slews > 0 && ![llength $worst]} {
  stop "$mode: $slews slew violations but none read from the report"
}
puts [format "flat timing: %s %s slew: %d pins over their limit%s" [expr {$slews ? "FAIL" : "pass"}] $mode $slews \
  [expr {$slews ? ", worst [join [lrange $worst 0 4] {, }]" : ""}]]
if {$slews} {
  incr failures
}

# With FLAT_FIGURES (a session of one mode), the endpoints that the eight-slice top's flat ECO stage reads
# (flow/derivative_flat_eco.tcl): each endpoint under FLAT_FIGURE_SLACK ps at the slow corner's setup and at the
# fast corner's hold, with the start of its worst path. The last line counts them, so that a file cut short reads
# as one.
if {[info exists ::env(FLAT_FIGURES)]} {
  set figure_slack $::env(FLAT_FIGURE_SLACK)
  set file [open $::env(FLAT_FIGURES) w]
  set count 0
  foreach {corner side check} {SS max setup FF min hold} {
    foreach path [find_timing_paths -corner $corner -path_delay $side -slack_max $figure_slack \
                    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} {
        stop "$mode $corner: no slack on a $check path ($slack)"
      }
      puts $file [format "%s %s %s %.2f %s %s" $mode $check $corner $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      incr count
    }
  }
  puts $file "end $count"
  close $file
  puts "flat timing: $mode, $count endpoints under $figure_slack ps written to $::env(FLAT_FIGURES)"
}
exit [expr {$failures ? 1 : 0}]
