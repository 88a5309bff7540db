# Functional mode, core_clk at 1.25 GHz and the TAP on tck

create_clock -name core_clk -period 800 [get_ports core_clk]
create_clock -name tck -period 20000 [get_ports tck]

# test_mode is low in operation, so the TAP clock mux passes tck
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in operation
set_case_analysis 0 [get_ports scan_en]

set tap_clock tck
source constraints/host_lookup.sdc

# Crossings between tck and core_clk. The MBIST start request goes to core_clk through sync_2ff,
# its acknowledgement and done come back through sync_2ff, and tck copies the status word only
# after the synchronized done. Each direction is bounded to one core period, with no hold check.
# start request into sync_2ff
set_max_delay 800 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
# acknowledgement and done into sync_2ff, status word behind done
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# asynchronous clocks, no hold check
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
# asynchronous clocks, no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
