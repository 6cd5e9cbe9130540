set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# the kit's SIMPLE libraries carry timing groups on output pins
suppress_message STA 1212

set cell_vts {L R SL}
set memory_masters {fakeregfile_128x64 fakeram_256x64}
set slice_master pol_slice

proc read_physical {} {
  global platform cell_vts memory_masters design slice_master
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $cell_vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $memory_masters {
    read_lef $platform/lef/$master.lef
  }
  if {$design ne $slice_master} {
    read_lef $::env(SLICE_VIEWS)/$slice_master.lef
  }
}

proc liberty_files {corner} {
  global platform cell_vts memory_masters design slice_master
  set lib_dir $platform/lib/NLDM
  set files {}
  foreach vt $cell_vts {
    set name ${vt}VT_$corner
    lappend files $lib_dir/asap7sc7p5t_AO_${name}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${name}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${name}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${name}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${name}_nldm_220123.lib
  }
  # the memories have one typical view for every corner
  foreach master $memory_masters {
    lappend files $lib_dir/$master.lib
  }
  if {$design ne $slice_master} {
    lappend files $::env(SLICE_VIEWS)/${slice_master}_$corner.lib
  }
  return $files
}

proc read_timing {corners} {
  set ::loaded_corners $corners
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [liberty_files $corner] {
        read_liberty -corner $corner $file
      }
    }
  } else {
    foreach file [liberty_files $corners] {
      read_liberty $file
    }
  }
}

# the synthesis list, so that repair picks no cell that synthesis may not
proc set_dont_use_cells {} {
  foreach pattern $::env(DONT_USE) {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  # the tree runs on M5, which has a third of the platform's average resistance
  set_wire_rc -clock -layer M5
}

proc set_layers {} {
  lassign [split $::env(ROUTING_LAYERS) -] low high
  set_routing_layers -signal $low-$high -clock M4-$high
  # a quarter of every layer is left to the detailed router
  set_global_routing_layer_adjustment $low-$high 0.25
}

proc load_checkpoint {{corners SS}} {
  read_db $::env(INPUT)
  read_timing $corners
  read_sdc $::env(SDC_FILE)
  set_parasitics
  set_layers
  set_dont_use_cells
}

proc save_checkpoint {} {
  write_db $::env(OUTPUT)
}

proc report_file {name} {
  global build
  return $build/reports/$name
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# clock tree cells and hold margin
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set hold_margin 15
