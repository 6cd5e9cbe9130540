source flow/common.tcl
read_db $::env(INPUT)

# SLVT may be at most 35% of the cells; taps and fill carry no logic
set limit 35.0
set counts {L 0 R 0 SL 0}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr counts $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
  error "vt: no cells in $::env(INPUT)"
}
dict for {vt count} $counts {
  puts [format "vt: %-2s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  error [format "vt: SLVT %.1f%% of cells, above %.0f%%" $share $limit]
}
puts [format "vt: pass, SLVT %.1f%%, limit %.0f%%" $share $limit]
