# Electrical and setup repair at both corners, then legalisation

read_db $::env(BUILD)/5_scan_swap.odb
source flow/kit.tcl
read_sdc constraints/func.sdc
estimate_parasitics -placement

# The SI tie net is a placeholder for the chains, so it gets no buffer tree
set_dont_touch [get_nets scan_tie_low]

# scan_en reaches every SE pin. Its case analysis is lifted while repair_design builds that tree,
# since the resizer leaves a constant net alone.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -repair_tns 100 -max_utilization 70

detailed_placement
check_placement
global_connect

# Hold is repaired once the clock tree exists. Here it is only reported, over both corners.
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
write_db $::env(BUILD)/6_repair.odb
