# Scan shift and capture, core_clk at 100 MHz and the TAP on core_clk

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name tck -period 20000 [get_ports tck]

# test_mode is high for scan, so the TAP clock mux passes core_clk and tck reaches no register.
# scan_en is left free, to time both shift and capture.
set_case_analysis 1 [get_ports test_mode]

# Both sides of the MBIST handshake run on core_clk here, so those paths keep setup and hold.
set tap_clock core_clk
source constraints/host_lookup.sdc
