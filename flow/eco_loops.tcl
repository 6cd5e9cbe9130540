source flow/eco_common.tcl
read_db $::env(INPUT)
read_timing SS
read_banned_models SS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF)

puts "loops: parasitics $::env(SPEF)"
report_worst_slack -max -digits 1
report_tns -max -digits 1

# bucket pipe, the E stage into the write-back word, and the write-back word around again
set write_back [get_cells {u_bucket_pipe.wb_word*}]
puts "loop bucket: E stage into u_bucket_pipe.wb_word"
report_checks -path_delay max -to $write_back -group_path_count 1 -fields {fanout cap slew} -digits 1
puts "loop bucket: u_bucket_pipe.wb_word to itself"
report_checks -path_delay max -from $write_back -to $write_back -format end -group_path_count 1 -digits 1

# calendar, the free-slot search into the held wheel write and into the occupancy flags
set search [get_cells {u_calendar.u_search.*}]
set held [get_cells {u_calendar.held_* u_calendar.u_visit.held_bypass_*}]
puts "loop calendar: u_calendar.u_search to the held write"
report_checks -path_delay max -from $search -to $held -group_path_count 1 -fields {fanout cap slew} -digits 1
puts "loop calendar: u_calendar.u_search to any endpoint"
report_checks -path_delay max -from $search -format end -group_path_count 1 -digits 1
