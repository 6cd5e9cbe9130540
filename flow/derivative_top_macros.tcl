# The released slice placement, with the slices taken in number order. The eight-slice design file builds slices 6
# and 7 in a generate block (g_slice67.u_slice6), whose names sort ahead of u_slice0, so the released script would put
# them first. Each of its place_macro calls is given instead the slice whose number is the call's place in sequence.
rename place_macro released_place_macro
set slice_calls 0
proc place_macro {args} {
  global slice_calls slice_master
  set options [dict create {*}$args]
  set slice {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master && [regexp "(^|\\.)u_slice$slice_calls\$" [$inst getName]]} {
      set slice [$inst getName]
    }
  }
  if {$slice eq ""} {
    error "macros: no slice $slice_calls"
  }
  puts [format "macros: slice %d is %s" $slice_calls $slice]
  dict set options -macro_name $slice
  incr slice_calls
  released_place_macro {*}$options
}
source flow/dalton_pol_macros.tcl
