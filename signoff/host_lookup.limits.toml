# Host-table lookup slice: the specification's limits

kind = "block"
kit = "asap7"

# about 30,000 cells planned since the first synthesis (29,080 at 96 stash entries, the top
# of the allowed range); this is a ceiling at twice that
cells = 60000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.8

# clocks: the first entry that matches a clock and a mode binds
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["tck"]
modes = ["func", "mbist", "shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

# request and result interfaces
[[timing.port]]
name = ["req_valid", "req_data"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = ["req_ready", "res_valid", "res_data"]
modes = ["func", "mbist", "shift"]
output_ns = [0.0, 0.36]

# TAP pins, at 40% of the period of the clock that times them
[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en"]
modes = ["func", "mbist", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# test pins
[[timing.port]]
name = ["scan_en", "scan_in", "scan_out", "test_mode"]
modes = ["func", "mbist", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput: lookups accepted per cycle on the workload, at the signed-off period
[[goal]]
figure = "lookup_gpps"
value = "bench_lookup_rate_pct / 100 / period_ns"
min = 1.19

# key-to-result latency, the longest that any run of the bench saw
[[goal]]
figure = "bench_max_latency_cycles"
max = 8

# rectangle, aspect at most 1.3
[[goal]]
figure = "die_aspect"
value = "max(die_width_um, die_height_um) / min(die_width_um, die_height_um)"
max = 1.3

# outline fixed at RTL freeze: 151 x 152 um, 52% utilization after the scan swap
[[goal]]
figure = "die_area_um2"
max = 22952
