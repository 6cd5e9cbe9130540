source flow/eco_common.tcl
read_db $::env(INPUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
