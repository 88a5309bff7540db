name,figure,value
host_lookup,bench_latency_cycles,6
host_lookup,bench_lookup_rate_pct,96.75
host_lookup,bench_r1_lookups_per_100,61.5
host_lookup,bench_r1_ready_low_max,3
host_lookup,cell_area_um2,6802.72
host_lookup,core_area_um2,22261.1
host_lookup,die_area_um2,22952
host_lookup,die_aspect,1.00662
host_lookup,excepted_endpoints,330
host_lookup,exceptions,9
host_lookup,hold_slack_ns,0.005901
host_lookup,logic_power_mw,16.4865
host_lookup,lookup_gpps,1.20937
host_lookup,max_delays_ns,0.8
host_lookup,period_ns,0.8
host_lookup,power_mw,44.7371
host_lookup,setup_slack_ns,0.005016
host_lookup,synth_cells,29238
host_lookup,timed_endpoints,64978
host_lookup,wire_length_um,634253
