source flow/derivative/common.tcl
source flow/report.tcl
load_extracted $build/5_2_detail_route.spef
puts "repair: extracted, before repair"
report_corners
set cells [record_cells]

# memory clock delay
# The tree levels each memory's gate to the registers' median on placement estimates. On run E5's extraction that
# left a parameter macro 43 ps behind the registers that its data feeds, while its inputs had 118 ps to spare, so a
# memory whose outputs miss setup by less than its inputs keep loses the delay cells ahead of its gate. The nets
# that the removal joins keep no wire, so that they are routed again.
set unwired {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ni $memory_masters} continue
  set memory [get_cells [$inst getName]]
  # a path object lasts only until the next search
  set out [find_timing_paths -path_delay max -from $memory -group_path_count 1]
  if {![llength $out]} continue
  set out_slack [expr {[[lindex $out 0] slack] * 1e12}]
  set inputs {}
  foreach pin [get_pins -of_objects $memory] {
    if {[get_property $pin direction] eq "input" && ![string match *clk [get_name $pin]]} {
      lappend inputs $pin
    }
  }
  set in [find_timing_paths -path_delay max -to $inputs -group_path_count 1]
  if {![llength $in]} continue
  set in_slack [expr {[[lindex $in 0] slack] * 1e12}]
  if {$out_slack >= 0 || $in_slack < 40 - $out_slack} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach gate_pin [[$iterm getNet] getITerms] {
      if {![$gate_pin isOutputSignal]} continue
      set cell [[[$gate_pin getInst] findITerm CLK] getNet]
      set delays {}
      while {1} {
        set driver ""
        foreach pin [$cell getITerms] {
          if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq "" || ![string match clock_memory_delay_* [$driver getName]]} break
        lappend delays [$driver getName]
        set cell [[$driver findITerm A] getNet]
      }
      if {[llength $delays]} {
        remove_buffers {*}$delays
        lappend unwired [$gate_pin getInst]
        puts [format "repair: %s, outputs %.1f ps and inputs %.1f ps: %s removed" [$inst getName] $out_slack $in_slack $delays]
      }
    }
  }
}
foreach gate $unwired {
  set net [[$gate findITerm CLK] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# useful skew
# A register that still misses setup while every path it launches keeps 20 ps more than the miss takes one delay
# cell ahead of its clock pin, shared by such registers of its leaf net. In run E5 the calendar's search base took
# 800 ps of logic from a parameter macro's output and had 42 ps to spare on the paths it launches.
set misses {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  lappend misses [list [sta::sta_to_db_inst $cell] [expr {-[$path slack] * 1e12}]]
}
set skew_groups [dict create]
foreach miss $misses {
  lassign $miss inst late
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set launched [find_timing_paths -path_delay max -from [get_cells [$inst getName]] -group_path_count 1]
  set room [expr {[llength $launched] ? [[lindex $launched 0] slack] * 1e12 : 1e6}]
  if {$room < $late + 20} continue
  dict lappend skew_groups [[$clock_pin getNet] getName] [$inst getName]/CLK
}
# insert_buffer -location stops in the detailed placer (signal 8) unless the placer has run in the session
if {[dict size $skew_groups]} {
  legalise_changed $cells
}
set index 0
dict for {net pins} $skew_groups {
  set xs [lmap pin $pins {microns [[[[block] findInst [file dirname $pin]] getBBox] xMin]}]
  set ys [lmap pin $pins {microns [[[[block] findInst [file dirname $pin]] getBBox] yMin]}]
  insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [lmap pin $pins {get_pins $pin}] \
    -location [list [expr {[tcl::mathfunc::min {*}$xs] / 2 + [tcl::mathfunc::max {*}$xs] / 2}] \
    [expr {[tcl::mathfunc::min {*}$ys] / 2 + [tcl::mathfunc::max {*}$ys] / 2}]] \
    -buffer_name clock_skew_$index -net_name clock_skew_net_$index
  puts "repair: clock_skew_$index ahead of [llength $pins] registers on $net"
  incr index
}

# repair by sizing and buffering only
# Pin swaps and buffer removal would change the nets of cells that stay in place, which the wire clean-up
# below does not see, so both are left out. Registers and clock gates keep their cells, since the scan and
# gate cells are on the don't-use list.
repair_design -slew_margin 20 -cap_margin 10
# setup is repaired 20 ps past the period, since a new buffer's net is routed only later: in run S11 a slew
# buffer met the calendar's occupancy loop here (+1.1 ps) and carried 41.9 fF once routed, and sign-off read
# -35.3 ps
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 4 -skip_pin_swap -skip_buffer_removal -verbose

finish_repair $cells

save_checkpoint
