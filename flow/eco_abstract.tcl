source flow/eco_common.tcl
read_db $::env(INPUT)
set views $::env(SLICE_VIEWS)

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
} else {
  # one corner a session: with several loaded, every view takes the slow corner's clock-to-output
  set corner $::env(CORNER)
  read_timing $corner
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_parasitics
  read_spef $::env(SPEF)
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
}
