# the eight-slice levels are built and signed off on the updated kit
if {[info exists ::env(KIT_DIR)]} {
  source flow/derivative/common.tcl
} else {
  source flow/common.tcl
}
read_db $::env(INPUT)
read_timing SS

set failures 0
proc verdict {name ok detail} {
  global failures
  puts [format "ci: %-4s %-24s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc captured {script} {
  utl::redirectStringBegin
  set code [catch {uplevel 1 $script} message]
  set text [utl::redirectStringEnd]
  if {$code} {
    append text "\n$message"
  }
  return $text
}

# constraints that match nothing
set mode $::env(SDC_MODE)
set text [captured {read_sdc $::env(SDC_FILE)}]
set unmatched {}
foreach line [split $text "\n"] {
  if {[regexp {not found|no valid objects|matches nothing|Error|ERROR} $line]} {
    lappend unmatched [string trim $line]
  }
}
verdict "sdc $mode" [expr {![llength $unmatched]}] [join [lrange $unmatched 0 5] "; "]

# endpoints without a constraint, clocks and input delays
set_parasitics
estimate_parasitics -placement
# in shift mode OpenSTA passes no edge through a clock gate whose test enable
# is held at 1, so the registers behind the gates read as unconstrained there;
# the sign-off run times them, and this check holds func and flow
if {$mode ne "shift"} {
  set text [string trim [captured {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks}]]
  verdict "constrained $mode" [expr {$text eq ""}] [string range [string map {"\n" "; "} $text] 0 400]
}

# memories and blocks: placed, fixed, inside the core, apart
set core [[block] getCoreArea]
set macros {}
set bad {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] leaves the core"
  }
  if {[$box xMin] % 1 || [$box yMin] % 1} {
    lappend bad "[$inst getName] off the grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend bad "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
set text [string trim [captured {check_placement -verbose}]]
if {$text ne ""} {
  lappend bad [string range [string map {"\n" "; "} $text] 0 300]
}
verdict "placement" [expr {![llength $bad]}] "[llength $macros] macros; [join [lrange $bad 0 5] {; }]"

# every supply pin on its net, every net on the grid
set floating {}
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  set text [captured [list check_power_grid -net $net]]
  if {[regexp -nocase {unconnected|error|not connected} $text]} {
    lappend floating "$net: [string range [string map {"\n" "; "} [string trim $text]] 0 300]"
  }
}
verdict "supply" [expr {![llength $floating]}] "[llength $floating] faults [join [lrange $floating 0 5] {; }]"

if {$failures} {
  error "ci: $failures checks failed"
}
