# Parent of one host_lookup in operation, at the block's port budgets

create_clock -name core_clk -period 800 [get_ports core_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_propagated_clock [get_clocks {core_clk tck}]

# The parent's own registers, on virtual clocks. The check gives them the block's mean register
# clock arrival as latency, as a parent tree balanced to the block would deliver them, so the
# budgets below count from that mean as they do in the block's own constraints.
create_clock -name core_regs -period 800
create_clock -name tap_regs -period 20000

# test_mode and scan_en are low in operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# uncertainty
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# request interface
set requests [get_ports {req_valid req_data[*]}]
set_input_delay -clock core_regs -max 320 $requests
set_input_delay -clock core_regs -min 0 $requests

# result interface
set results [get_ports {req_ready res_valid res_data[*]}]
set_output_delay -clock core_regs -max 360 $results
set_output_delay -clock core_regs -min 0 $results

# TAP pins, 40% of the tck period against its rising edge
set tap_budget [expr {0.4 * [get_property [get_clocks tck] period]}]
set_input_delay -clock tap_regs -max $tap_budget [get_ports {tms tdi}]
set_input_delay -clock tap_regs -min 0 [get_ports {tms tdi}]
set_output_delay -clock tap_regs -max $tap_budget [get_ports {tdo tdo_en}]
set_output_delay -clock tap_regs -min 0 [get_ports {tdo tdo_en}]
