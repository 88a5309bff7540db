# Setup and hold of one mode at one corner, from the repaired placement

read_db $::env(BUILD)/6_repair.odb
source flow/kit.tcl
read_sdc constraints/$::env(MODE).sdc
estimate_parasitics -placement

puts "mode $::env(MODE), corners $corners"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
check_setup -verbose -unconstrained_endpoints
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -slack_max 0
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
