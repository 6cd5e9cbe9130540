# The netlist of a routed checkpoint of the eight-slice top (INPUT to NETLIST), written as the final stage writes
# its own, so that flat timing (scripts/flat_timing.tcl) can read the checkpoint with the slices' netlists
read_db $::env(INPUT)
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(NETLIST)
