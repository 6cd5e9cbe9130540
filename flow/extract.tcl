source flow/common.tcl
read_db $::env(INPUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUTPUT)
