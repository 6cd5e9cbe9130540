source flow/common.tcl
load_checkpoint

set die [[block] getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set placed {}

# bus bits in bit order, scalars as they are
proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[block] getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] ne "SIGNAL"} continue
      if {$name eq $pattern || [string match "$pattern\\\[*\\\]" $name]} {
        lappend matched $name
      }
    }
    if {![llength $matched]} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# pins evenly over [from, to] um along an edge, on the layer's tracks
proc spread {names edge from to layer pitch offset} {
  global die_width die_height placed
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set position $from
  foreach name $names {
    set track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    switch $edge {
      south { set location [list $track 0] }
      north { set location [list $track $die_height] }
      west { set location [list 0 $track] }
      east { set location [list $die_width $track] }
    }
    set width [expr {$layer eq "M5" ? 0.024 : 0.032}]
    set size [expr {$edge in {south north} ? [list $width 0.288] : [list 0.288 $width]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend placed $name
    set position [expr {$position + $step}]
  }
}

if {$design eq $slice_master} {
  # every pin on the spine edge (south, unmirrored), on M5 tracks
  set pitch 0.048
  set offset 0.012
  set centre [expr {$die_width / 2}]
  spread [ports desc_valid desc_data desc_ready color_valid color_data] \
    south [expr {0.04 * $die_width}] [expr {0.30 * $die_width}] M5 $pitch $offset
  spread [ports reg_req_valid reg_req_write reg_req_addr reg_req_wdata time_now core_rst_n test_mode scan_en scan_in] \
    south [expr {0.34 * $die_width}] [expr {$centre - 1.0}] M5 $pitch $offset
  spread [ports core_clk] south $centre $centre M5 $pitch $offset
  spread [ports scan_out reg_resp_valid reg_resp_rdata reg_ready] \
    south [expr {$centre + 1.0}] [expr {0.66 * $die_width}] M5 $pitch $offset
  spread [ports slot_pulse grant_ready grant_valid grant_data] \
    south [expr {0.70 * $die_width}] [expr {0.96 * $die_width}] M5 $pitch $offset
} else {
  # descriptors and colors west, grants and slot pulses east, one slice at a
  # time from north to south; ring, time, test and clocks north
  set west {}
  set east {}
  for {set index 0} {$index < 8} {incr index} {
    set low [expr {48 * $index}]
    lappend west desc_valid\[$index\] desc_ready\[$index\]
    for {set bit $low} {$bit < $low + 48} {incr bit} {
      lappend west desc_data\[$bit\]
    }
    lappend west color_valid\[$index\]
    for {set bit [expr {22 * $index}]} {$bit < 22 * $index + 22} {incr bit} {
      lappend west color_data\[$bit\]
    }
    lappend east slot_pulse\[$index\] grant_ready\[$index\] grant_valid\[$index\]
    for {set bit [expr {32 * $index}]} {$bit < 32 * $index + 32} {incr bit} {
      lappend east grant_data\[$bit\]
    }
  }
  spread $west west [expr {$die_height - 4.0}] 4.0 M6 0.064 0.016
  spread $east east [expr {$die_height - 4.0}] 4.0 M6 0.064 0.016
  set centre [expr {$die_width / 2}]
  spread [ports ring_clk ring_rst_n ring_in_valid ring_in_data ring_out_valid ring_out_data time_value core_rst_n] \
    north [expr {0.25 * $die_width}] [expr {$centre - 2.0}] M7 0.064 0.016
  spread [ports core_clk] north $centre $centre M7 0.064 0.016
  spread [ports test_mode scan_en scan_in scan_out] \
    north [expr {$centre + 2.0}] [expr {0.75 * $die_width}] M7 0.064 0.016
}

# every signal port has its place
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] ni $placed} {
    error "pins: [$bterm getName] has no place"
  }
}

save_checkpoint
