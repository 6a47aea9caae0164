name,figure,value
wcb_partition,bench_read_latency_cycles,8
wcb_partition,bench_store_bytes_per_cycle,128
wcb_partition,cell_area_um2,3946.92
wcb_partition,core_area_um2,10238.2
wcb_partition,die_area_um2,10707.7
wcb_partition,excepted_endpoints,0
wcb_partition,exceptions,2
wcb_partition,hold_slack_ns,0.010287
wcb_partition,period_ns,1.111
wcb_partition,power_mw,36.3584
wcb_partition,setup_slack_ns,0.078168
wcb_partition,synth_cells,21947
wcb_partition,timed_endpoints,23634
wcb_partition,wire_length_um,271612
wcb_partition_kit,bench_read_latency_cycles,8
wcb_partition_kit,bench_store_bytes_per_cycle,128
wcb_partition_kit,cell_area_um2,3963.66
wcb_partition_kit,core_area_um2,10238.2
wcb_partition_kit,die_area_um2,10707.7
wcb_partition_kit,excepted_endpoints,0
wcb_partition_kit,exceptions,2
wcb_partition_kit,hold_slack_ns,0.010716
wcb_partition_kit,period_ns,1.111
wcb_partition_kit,power_mw,36.33
wcb_partition_kit,setup_slack_ns,0.053446
wcb_partition_kit,synth_cells,28161
wcb_partition_kit,timed_endpoints,23634
wcb_partition_kit,wire_length_um,271881
wcb_top,bench_read_latency_cycles,8
wcb_top,bench_store_bytes_per_cycle,128
wcb_top,cell_area_um2,10323.8
wcb_top,core_area_um2,193508
wcb_top,die_area_um2,195529
wcb_top,excepted_endpoints,828
wcb_top,exceptions,14
wcb_top,hold_slack_ns,0.008047
wcb_top,max_delays_ns,11.111
wcb_top,period_ns,1.111
wcb_top,power_mw,326.563
wcb_top,setup_slack_ns,0.029616
wcb_top,synth_cells,39039
wcb_top,timed_endpoints,65224
wcb_top,wire_length_um,3.13853e+06
wcb_top_kit,bench_read_latency_cycles,8
wcb_top_kit,bench_store_bytes_per_cycle,128
wcb_top_kit,cell_area_um2,10332.4
wcb_top_kit,core_area_um2,193508
wcb_top_kit,die_area_um2,195529
wcb_top_kit,excepted_endpoints,828
wcb_top_kit,exceptions,14
wcb_top_kit,hold_slack_ns,0.008695
wcb_top_kit,max_delays_ns,11.111
wcb_top_kit,period_ns,1.111
wcb_top_kit,power_mw,327.484
wcb_top_kit,setup_slack_ns,0.038004
wcb_top_kit,synth_cells,94168
wcb_top_kit,timed_endpoints,65224
wcb_top_kit,wire_length_um,3.13818e+06
