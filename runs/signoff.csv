name,figure,value
range_partitioner,bench_row_latency_cycles,10
range_partitioner,bench_row_rate_pct,100
range_partitioner,cell_area_um2,6370.7
range_partitioner,core_area_um2,24397.5
range_partitioner,die_area_um2,26148.2
range_partitioner,excepted_endpoints,8
range_partitioner,exceptions,6
range_partitioner,hold_slack_ns,0.008405
range_partitioner,max_delays_ns,1.9091
range_partitioner,period_ns,1
range_partitioner,power_mw,85.3236
range_partitioner,setup_slack_ns,0.015897
range_partitioner,synth_cells,32911
range_partitioner,timed_endpoints,32624
range_partitioner,wire_length_um,550328
