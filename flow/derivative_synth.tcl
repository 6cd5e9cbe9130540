# The released synthesis script for the eight-slice derivative: the design file's defines reach the RTL reader
# (the top's DALTON_POL_NUM_SLICES=8), and the libraries come from the environment as in the release.
yosys -import
rename read_slang released_read_slang
proc read_slang {args} {
  set defines {}
  foreach define $::env(DEFINES) {
    lappend defines -D $define
  }
  released_read_slang {*}$defines {*}$args
}
source flow/synth.tcl
