source flow/derivative/common.tcl
source flow/report.tcl
load_extracted $build/5_2_detail_route.spef
puts "repair: extracted, before repair"
report_corners
set cells [record_cells]

# insert_buffer -location legalises each new buffer through the detailed placer, which stops (signal 8 in
# dpl::Opendp::pointOffMacro) unless the placer has run in the session, so it runs once first with every cell held
legalise_changed $cells

# Slice outputs that drive long top wires. A slice's view gives the slew at its pin for a lumped load, while
# flat timing also sees the slice's own output wire between its driver and that load: on run T11,
# u_slice0/scan_out[2] read 228.8 ps at SS in the view and put 345.2 ps on place8069/A flat, against 320. Each
# slice output whose view slew exceeds slice_output_slew at a loaded corner gets a buffer just outside the
# slice, next to its pin, so that the slice drives only its own wire and a short stub.
set slice_output_slew 140
set slice_output_cell BUFx4_ASAP7_75t_L
set slice_buffers 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "repair: no timing pin for $name"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "repair: no slew at $name ($slew)"
    }
    if {$slew <= $slice_output_slew} continue
    # out of the slice through its nearest edge, 1.5 um clear of it
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "repair: no location for $name"
    }
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set edge [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    set clear [dbu 1.5]
    switch $edge {
      0 { set x [expr {[$box xMin] - $clear}] }
      1 { set x [expr {[$box xMax] + $clear}] }
      2 { set y [expr {[$box yMin] - $clear}] }
      3 { set y [expr {[$box yMax] + $clear}] }
    }
    insert_buffer -buffer_cell $slice_output_cell -net [[$iterm getNet] getName] \
      -location [list [microns $x] [microns $y]] \
      -buffer_name slice_output_buffer_$slice_buffers -net_name slice_output_net_$slice_buffers
    puts [format "repair: %s at %.1f ps, buffered" $name $slew]
    incr slice_buffers
  }
}
puts "repair: $slice_buffers slice outputs over $slice_output_slew ps buffered at their pins"

# Clock nets that reach a register or clock gate far from their driver take the tree's double spacing. On run
# K3, new neighbours raised the coupling of clknet_2_2_0__08885_ from 6.1 to 9.1 fF with its wires unchanged,
# and its sink 54.5 um from the driver rose from 47.9 to 60.5 ps of slew at TT, against 60.
set clock_far 40
set clock_rule [[block] findNonDefaultRule CTS_NDR_0]
if {$clock_rule eq "NULL"} {
  error "repair: no CTS_NDR_0 rule in the database"
}
set spaced 0
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] found dx dy
  set far 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {$iterm eq $driver || ![regexp {^(SDF|DFF|ICG)} $master]} continue
    lassign [$iterm getAvgXY] found x y
    set far [expr {max($far, [microns [expr {abs($x - $dx) + abs($y - $dy)}]])}]
  }
  if {$far > $clock_far} {
    $net setNonDefaultRule $clock_rule
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr spaced
    puts [format "repair: clock net %s, a sink %.1f um from its driver, takes %s" [$net getName] $far [$clock_rule getName]]
  }
}
puts "repair: $spaced clock nets take the tree's spacing"

# Input hold against both references
# The port budgets count from the register nearest the mean clock arrival (at_mean_arrival in the constraints).
# Sign-off finds it among the top's own registers, flat timing among the slices' registers as well, and the
# inputs' hold slack moves by the difference of the two. The slices' mean is taken as their pin's arrival
# plus the middle of their own latency from the views. The flow's mode keeps input_hold_margin on every input,
# and where the difference at FF takes more than that margin less the flat hold goal, the hold margin of the
# whole repair grows by the rest.
set input_hold_margin 15.0
set flat_hold_goal 5.0
set hold_margin 12.0
set netlist [open $::env(SLICE_VIEWS)/6_final.v]
set slice_registers [regexp -all -line {^\s*(SDFH|DFFH)\w*_ASAP7_75t_\w+\s} [read $netlist]]
close $netlist
if {!$slice_registers} {
  error "repair: no registers in $::env(SLICE_VIEWS)/6_final.v"
}
lassign [::clock_arrival::measure core_clk] name top_pins top_means
set top_count [dict size $top_pins]
foreach corner $::loaded_corners {
  set internal [expr {([slice_internal_latency $corner min] + [slice_internal_latency $corner max]) / 2}]
  set sum [expr {[sta::time_sta_ui [dict get $top_means $corner]] * $top_count}]
  set count $top_count
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    set vertex [lindex [[get_pins [$inst getName]/core_clk] vertices] 0]
    set pin_arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner]]
    set sum [expr {$sum + ($pin_arrival + $internal) * $slice_registers}]
    incr count $slice_registers
  }
  set flat_mean [expr {$sum / $count}]
  set difference [expr {[sta::time_sta_ui [dict get $top_means $corner]] - $flat_mean}]
  puts [format "repair: mean clock arrival at %s, top %.1f ps, flat %.1f ps, difference %.1f ps" $corner \
    [sta::time_sta_ui [dict get $top_means $corner]] $flat_mean $difference]
  if {$corner eq "FF" && $difference > $input_hold_margin - $flat_hold_goal} {
    set hold_margin [expr {$hold_margin + $difference - ($input_hold_margin - $flat_hold_goal)}]
  }
}
puts [format "repair: hold margin %.1f ps" $hold_margin]

# the constraints' own reference registers, since a new pick can land elsewhere once the clock nets' wires change
proc constraint_reference {clock} {
  set names [array names ::clock_arrival::chosen $clock,*]
  if {[llength $names] != 1} {
    error "repair: [llength $names] reference registers for $clock in the constraints"
  }
  return [list -clock $clock -reference_pin $::clock_arrival::chosen([lindex $names 0])]
}

# Ring inputs against the earliest ring register
# The ring clock's registers spread over about 40 ps at FF, and the register that at_mean_arrival picks for the
# ring budgets moves with the corners loaded and the mode: flat timing in shift mode took one 44 ps earlier than
# sign-off's (run F5, scan_in[35] at -4.9 ps of hold). The ring inputs have most of a 10 ns cycle of setup to
# spare, so their hold is repaired against the earliest ring register at FF.
lassign [::clock_arrival::measure ring_clk] name ring_pins ring_means
set ring_spread 0.0
dict for {pin corners} $ring_pins {
  if {[dict exists $corners FF]} {
    set ring_spread [expr {max($ring_spread, [sta::time_sta_ui [dict get $ring_means FF]] - [sta::time_sta_ui [dict get $corners FF]])}]
  }
}
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[35]}]
set_input_delay {*}[constraint_reference ring_clk] -min [expr {$::input_min - $ring_spread}] $ring_inputs
puts [format "repair: %d ring inputs held %.1f ps earlier, the spread of %d ring registers at FF" \
  [llength $ring_inputs] $ring_spread [dict size $ring_pins]]

# setup by sizing and buffering; pin swaps and buffer removal would change the nets of cells that stay in place
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -verbose

# Hold buffers on short setup paths
# The tree stage repairs hold on placement estimates. On run F5 that left six hold buffers behind grant_ready[3],
# whose registers kept 50 to 84 ps of hold at FF while their setup at SS read +4.3 ps at sign-off and -8.6 ps flat,
# against +26.4 ps in this session on the detailed route's extraction. The input budgets' reference register of
# this session, with both corners loaded, came 22 ps before sign-off's and 35 ps before flat timing's at SS. So a
# hold buffer on a path under setup_target here, whose output keeps more hold than the margin and its own delay,
# is removed, one of each chain of buffers a round, and the hold repair below adds what each load needs, at the
# load.
proc buffer_chain_nets {inst} {
  set nets {}
  set net [[$inst findITerm A] getNet]
  while {1} {
    lappend nets [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} break
  }
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      set next [[[$iterm getInst] findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend pending $next
      }
    }
  }
  return $nets
}

set setup_target 60.0
set hold_buffer_delay 20.0
set removed 0
for {set round 1} {$round <= 8} {incr round} {
  set picked {}
  set loads {}
  set touched [dict create]
  foreach inst [[block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]]} continue
    set pin [get_pins [$inst getName]/Y]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} continue
    if {$setup >= $setup_target || $hold < $hold_margin + $hold_buffer_delay} continue
    set chain [buffer_chain_nets $inst]
    if {[llength [lmap name $chain {expr {[dict exists $touched $name] ? $name : [continue]}}]]} continue
    set load ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        set load $iterm
        break
      }
    }
    if {$load eq ""} continue
    lappend picked [$inst getName]
    lappend loads [list [[$load getInst] getName] [[$load getMTerm] getName]]
    foreach name $chain {
      dict set touched $name 1
    }
  }
  if {![llength $picked]} break
  remove_buffers {*}$picked
  foreach name $picked {
    if {[[block] findInst $name] ne "NULL"} {
      error "repair: hold buffer $name was not removed"
    }
  }
  foreach load $loads {
    set net [[[[block] findInst [lindex $load 0]] findITerm [lindex $load 1]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  incr removed [llength $picked]
  puts [format "repair: round %d, %d hold buffers removed below %.1f ps of setup" $round [llength $picked] $setup_target]
}
puts "repair: $removed hold buffers removed"
report_corners
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_buffer_removal -verbose

finish_repair $cells

save_checkpoint
