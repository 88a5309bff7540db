# Clock margins, derates and port budgets of every mode
# A mode creates its clocks, sets its case analysis and names tap_clock before sourcing this file.

# uncertainty
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has a typical view only, so its arcs take twice the derate of the kit's cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_period [get_property [get_clocks core_clk] period]

# request interface
set core_mean [at_mean_arrival core_clk]
set requests [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core_mean -max 320 $requests
set_input_delay {*}$core_mean -min 0 $requests

# result interface
set results [get_ports {req_ready res_valid res_data[*]}]
set_output_delay {*}$core_mean -max 360 $results
set_output_delay {*}$core_mean -min 0 $results

# test pins
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_mean -max [expr {0.4 * $core_period}] $test_inputs
set_input_delay {*}$core_mean -min 0 $test_inputs
set_output_delay {*}$core_mean -max [expr {0.4 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_mean -min 0 [get_ports {scan_out[*]}]

# TAP pins
set tap_mean [at_mean_arrival $tap_clock]
set tap_period [get_property [get_clocks $tap_clock] period]
set_input_delay {*}$tap_mean -max [expr {0.4 * $tap_period}] [get_ports {tms tdi}]
set_input_delay {*}$tap_mean -min 0 [get_ports {tms tdi}]
# tdo and tdo_en leave on the falling edge and the next device takes them on the rising edge, so
# their budget is set against the rising edge and the path gets half a period.
set_output_delay {*}$tap_mean -max [expr {0.4 * $tap_period}] [get_ports {tdo tdo_en}]
set_output_delay {*}$tap_mean -min 0 [get_ports {tdo tdo_en}]

# Resets. Both pins are asynchronous and enter through reset_sync, rst_n into u_core_reset and
# trst_n into u_tap_reset on the TAP clock and u_tap_reset_core on core_clk. The zero input delay
# only gives the timer a start point, and the exceptions replace the clocked check on all three.
set_input_delay {*}$core_mean 0 [get_ports rst_n]
set_input_delay {*}$tap_mean 0 [get_ports trst_n]
# asynchronous reset pins, bounded to one core period into each reset_sync
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n trst_n}]
# asynchronous reset pins, no hold check
set_false_path -hold -from [get_ports {rst_n trst_n}]
# trst_n also gates tdo and tdo_en. Its fall clears them at once, without a clock, and its rise
# finds the output flops already cleared by the tck cycles that precede it (checked at each rise
# in the reset simulation), so no edge of this path is sampled.
set_false_path -from [get_ports trst_n] -to [get_ports {tdo tdo_en}]
