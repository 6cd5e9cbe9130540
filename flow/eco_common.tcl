source flow/common.tcl
set kit $::env(KIT_DIR)

# the updated kit's cell libraries in place of the installed ones; memories and slice views stay
rename liberty_files installed_liberty_files
proc liberty_files {corner} {
  global kit
  set files {}
  foreach file [installed_liberty_files $corner] {
    set name [file tail $file]
    if {[string match asap7sc7p5t_* $name]} {
      set file $kit/lib/[string map {.gz {}} $name]
    }
    lappend files $file
  }
  return $files
}

proc set_parasitics {} {
  source $::kit/setRC.tcl
  # the tree runs on M5, which has a third of the platform's average resistance
  set_wire_rc -clock -layer M5
}

rename set_dont_use_cells installed_dont_use_cells
proc set_dont_use_cells {} {
  installed_dont_use_cells
  set handle [open $::kit/dont_use.txt]
  foreach name [split [string trim [read $handle]] "\n"] {
    set cells [get_lib_cells -quiet */$name]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
  close $handle
}

# The frozen netlist still holds banned cells, which the updated kit has no model for. They take the
# installed kit's models, and every other cell has the same model in both kits.
proc read_banned_models {corners} {
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach file [installed_liberty_files $corner] {
      if {[regexp {_(INVBUF|SIMPLE)_} [file tail $file]]} {
        read_liberty {*}$option $file
      }
    }
  }
}

proc extract_updated {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $spef
}

# every cell that the kit update bans, as instances of the current block
proc banned_instances {} {
  set handle [open $::kit/dont_use.txt]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  set found {}
  foreach inst [[block] getInsts] {
    if {[lsearch -exact $names [[$inst getMaster] getName]] >= 0} {
      lappend found $inst
    }
  }
  return $found
}
