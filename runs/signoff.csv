name,figure,value
iecc,bench_hit_read_cycles,4
iecc,bench_throughput_gbps,108.844
iecc,bench_wake_cycles,2
iecc,cell_area_um2,9898.95
iecc,core_area_um2,158803
iecc,die_area_um2,160624
iecc,excepted_endpoints,230
iecc,exceptions,17
iecc,hold_slack_ns,0.010004
iecc,max_delays_ns,11.176
iecc,period_ns,1.176
iecc,power_mw,266.824
iecc,setup_slack_ns,0.00423
iecc,synth_cells,65017
iecc,timed_endpoints,54340
iecc,wire_length_um,952267
iecc_chan,bench_hit_read_cycles,4
iecc_chan,bench_throughput_gbps,108.844
iecc_chan,bench_wake_cycles,2
iecc_chan,cell_area_um2,9372.46
iecc_chan,core_area_um2,12942.6
iecc_chan,die_area_um2,13291.5
iecc_chan,excepted_endpoints,0
iecc_chan,exceptions,2
iecc_chan,hold_slack_ns,0.009452
iecc_chan,period_ns,1.176
iecc_chan,power_mw,21.3109
iecc_chan,setup_slack_ns,0.009253
iecc_chan,synth_cells,57895
iecc_chan,timed_endpoints,42580
iecc_chan,wire_length_um,371368
