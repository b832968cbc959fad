name,figure,value
iecc_chan,bench_hit_read_cycles,4
iecc_chan,bench_throughput_gbps,108.844
iecc_chan,bench_wake_cycles,2
iecc_chan,cell_area_um2,9190.98
iecc_chan,core_area_um2,12942.6
iecc_chan,die_area_um2,13291.5
iecc_chan,excepted_endpoints,0
iecc_chan,exceptions,2
iecc_chan,hold_slack_ns,0.006688
iecc_chan,period_ns,1.176
iecc_chan,power_mw,21.1486
iecc_chan,setup_slack_ns,0.016635
iecc_chan,synth_cells,57564
iecc_chan,timed_endpoints,42572
iecc_chan,wire_length_um,358846
