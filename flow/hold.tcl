# Hold repair in shift on the post-CTS database, at both corners

read_db $::env(BUILD)/8_cts_func.odb
source flow/kit.tcl
set_wire_rc -clock -layer M4
set ::clock_tree_built 1
estimate_parasitics -placement
# after the parasitics, so that the port budgets count from the register sign-off picks
read_sdc constraints/shift.sdc

report_worst_slack -min
report_tns -min

repair_timing -hold -hold_margin 5 -max_utilization 70

detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_design_area
write_db $::env(BUILD)/8_cts.odb
