# Electrical and setup repair at both corners, then legalisation

read_db $::env(BUILD)/5_scan_swap.odb
source flow/kit.tcl
read_sdc constraints/func.sdc
estimate_parasitics -placement

# The SI tie net is a placeholder for the chains, so it gets no buffer tree
set_dont_touch [get_nets scan_tie_low]

# scan_en reaches every SE pin. Its case analysis is lifted while repair_design builds that tree,
# since the resizer leaves a constant net alone.
# Wires are cut at 60 um. The third pass read up to 396 ps of slew at the far pins of the
# broadcast nets across the stash (drain select and write data, 17 to 24 loads over 40 to 100 um),
# where placement estimated 150 ps. Routed low on M2 and M3 at about 40 ohm/um, such a wire alone
# adds about 200 ps of slew, and a quarter of that at 60 um. A cut at 40 um put 5,045 buffers on
# 3,315 nets and cost 17 ps of setup here, and at global route it ran past 25 minutes.
unset_case_analysis [get_ports scan_en]
with_spares_held { repair_design -max_wire_length 60 }
set_case_analysis 0 [get_ports scan_en]

with_spares_held { repair_timing -setup -repair_tns 100 -max_utilization 70 }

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
