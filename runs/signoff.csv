name,figure,value
host_lookup,bench_latency_cycles,6
host_lookup,bench_lookup_rate_pct,96.75
host_lookup,bench_r1_lookups_per_100,61.5
host_lookup,bench_r1_ready_low_max,3
host_lookup,cell_area_um2,6998.78
host_lookup,core_area_um2,22261.1
host_lookup,die_area_um2,22952
host_lookup,die_aspect,1.00662
host_lookup,excepted_endpoints,348
host_lookup,exceptions,10
host_lookup,hold_slack_ns,0.005371
host_lookup,logic_power_mw,16.4142
host_lookup,lookup_gpps,1.20937
host_lookup,max_delays_ns,0.8
host_lookup,period_ns,0.8
host_lookup,power_mw,44.6299
host_lookup,setup_slack_ns,0.015613
host_lookup,synth_cells,30207
host_lookup,timed_endpoints,65349
host_lookup,wire_length_um,618834
