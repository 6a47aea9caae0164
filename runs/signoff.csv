name,figure,value
wcb_partition,bench_read_latency_cycles,8
wcb_partition,bench_store_bytes_per_cycle,128
wcb_partition,cell_area_um2,3905.68
wcb_partition,core_area_um2,10238.2
wcb_partition,die_area_um2,10707.7
wcb_partition,excepted_endpoints,0
wcb_partition,exceptions,2
wcb_partition,hold_slack_ns,0.00448
wcb_partition,period_ns,1.111
wcb_partition,power_mw,36.3404
wcb_partition,setup_slack_ns,0.088429
wcb_partition,synth_cells,21947
wcb_partition,timed_endpoints,23634
wcb_partition,wire_length_um,271565
wcb_top,bench_read_latency_cycles,8
wcb_top,bench_store_bytes_per_cycle,128
wcb_top,cell_area_um2,16024
wcb_top,core_area_um2,193508
wcb_top,die_area_um2,195529
wcb_top,excepted_endpoints,828
wcb_top,exceptions,14
wcb_top,hold_slack_ns,0.00364
wcb_top,max_delays_ns,11.111
wcb_top,period_ns,1.111
wcb_top,setup_slack_ns,0.02143
wcb_top,synth_cells,39039
wcb_top,timed_endpoints,65224
wcb_top,wire_length_um,3.27381e+06
