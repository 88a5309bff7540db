# Global route, repair on its parasitics, then detailed route

read_db $::env(BUILD)/8_cts.odb
source flow/kit.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Signals on M2 to M7, clock nets on M4 to M7
# Clock nets on M5 and M6 alone overflowed M6 over the stash, where the leaf nets need more
# horizontal tracks than M6 has between its supply straps. M4 gives them a second horizontal layer.
set_routing_layers -signal M2-M7 -clock M4-M7

# Wire capacitance for repair
# On the first routed database the extracted load of the long stash nets was 12 to 45% above the
# platform's per-layer figures, and setup read -114 ps extracted against -13 ps estimated on the
# same wires. Repair here therefore works with 35% more capacitance on the signal layers.
foreach {layer resistance capacitance} {
  M2 4.62311e-2 1.84542e-1
  M3 3.63251e-2 1.53955e-1
  M4 2.03083e-2 1.89434e-1
  M5 1.93005e-2 1.71593e-1
  M6 1.18619e-2 1.76146e-1
  M7 1.25311e-2 1.47030e-1
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * 1.35}]
}

# Layer reserve
# The capacity that global routing counts is already net of the supply straps. The reserve on top
# is for pin access and via spacing, which the detailed router needs most on M2 and M3. A flat 10%
# let a placement at 0.60 density route globally with M2 to M4 at 84 to 87% over the stash, and
# the first detailed pass left 72,600 markers there. 0.45, 0.35 and 0.25 on M2 to M4 overflowed
# M4 and M6 even at 0.45 density.
# With the spare cells in, trial fab-t6's placement filled the pin channel of banks 2 and 3, and
# its global route cleared only with 0.20 on M2 and 0.10 on M4; the detailed router then still
# had 154 markers after 15 passes (fab-t8), and 40 with the pin channels held (fab-t13). With them
# held in global placement the global route clears at release 1.1's reserve too (trial fab-t14:
# 9 extra iterations, -12.12 ps after the repair), and the detailed route cleared after pass 14.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.10

# global route
# global_route stops with an error on any overflow, so a congested layout never reaches the
# detailed router. The most critical fifth of the nets is routed first, with layers chosen by
# resistance. On the same placement the first route then read -12 ps of setup before repair,
# against -76 ps without.
set route_options {-critical_nets_percentage 20 -resistance_aware}
pin_access
global_route -congestion_iterations 100 -congestion_report_file $::env(BUILD)/9_congestion.rpt -verbose {*}$route_options
estimate_parasitics -global_routing
# again after the parasitics, so that the port budgets count from the register sign-off picks
read_sdc constraints/func.sdc
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# repair on global-route parasitics
# scan_en is held at 0 by case analysis, and the resizer leaves a constant net alone, so its tree
# to the clock-gate SE pins is repaired with the case lifted (sign-off read 420 ps of slew there).
# Even on these loads the second pass read up to 349 ps of slew at SS and 342 ps at FF once
# extracted, 9% over the 320 ps limit, at the stash clock-gate enables and the scan_en tree. The
# repair therefore aims 20% below the limit. Long wires are cut at placement (flow/repair.tcl).
unset_case_analysis [get_ports scan_en]
with_spares_held { repair_design -slew_margin 20 -cap_margin 10 }
set_case_analysis 0 [get_ports scan_en]
# Extraction read 13 ps below this stage's estimate in the second pass, so setup is repaired to
# a 10 ps margin.
with_spares_held { repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 72 }
# Hold at FF came out 8.4 ps below the repair's 8 ps margin in the second pass (6.5 ps here after
# the second global route, -0.4 ps at sign-off), so the margin is twice that. scan_en is left free
# here too, so that the scan paths into SI get the same margin. They had only the clock-tree
# stage's 5 ps on placement parasitics, and the third pass left two SI pins at -1.6 ps in shift.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 16 -max_utilization 72
set_case_analysis 0 [get_ports scan_en]

# The repaired placement is routed again from scratch. An incremental route here left setup at
# -73 ps where the repair had reached +0.5 ps, and a full route gave -18 ps.
detailed_placement
check_placement
global_connect
global_route -congestion_iterations 100 -congestion_report_file $::env(BUILD)/9_congestion_repair.rpt {*}$route_options

estimate_parasitics -global_routing
# again after the parasitics, so that the port budgets count from the register sign-off picks
read_sdc constraints/func.sdc
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_design_area
write_guides $::env(BUILD)/9_route.guide
write_db $::env(BUILD)/9_global_route.odb

# Detailed route only once setup is nearly met on the derated estimate. Extraction has read from
# 13 ps below this estimate (second pass, -26.8 against -13.8 ps) to 20 ps above it (third pass,
# +8.6 against -11.1 ps), and the post-route ECO's flavour swaps won back 32 ps on the second
# pass's database (-26.8 to +5.4 ps). Down to -19 ps the ECO can therefore still close the worst
# gap seen, and below that the cause is in the placement or the tree, which routing would only
# hide for half an hour.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_slack < -19.0} {
  error "setup slack $setup_slack ps at global route, detailed route not started"
}

# detailed route
detailed_route -output_drc $::env(BUILD)/9_route_drc.rpt -output_maze $::env(BUILD)/9_maze.log \
  -drc_report_iter_step 10 -droute_end_iter 64 -verbose 1

set markers 0
if {[file exists $::env(BUILD)/9_route_drc.rpt]} {
  set file [open $::env(BUILD)/9_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "detailed route: $markers violations"
if {$markers > 0} {
  write_db $::env(BUILD)/9_route_failed.odb
  error "detailed route ended with $markers violations, see 9_route_drc.rpt"
}

report_design_area
write_db $::env(BUILD)/9_route.odb
