name,figure,value
wcb_partition,bench_read_latency_cycles,8
wcb_partition,bench_store_bytes_per_cycle,128
wcb_partition,cell_area_um2,2946.37
wcb_partition,core_area_um2,8679.77
wcb_partition,die_area_um2,9112.5
wcb_partition,excepted_endpoints,0
wcb_partition,exceptions,2
wcb_partition,hold_slack_ns,0.008265
wcb_partition,period_ns,1.111
wcb_partition,power_mw,34.9977
wcb_partition,setup_slack_ns,0.13713
wcb_partition,synth_cells,16656
wcb_partition,timed_endpoints,17894
wcb_partition,wire_length_um,155038
wcb_partition_kit,bench_read_latency_cycles,8
wcb_partition_kit,bench_store_bytes_per_cycle,128
wcb_partition_kit,cell_area_um2,2965.56
wcb_partition_kit,core_area_um2,8679.77
wcb_partition_kit,die_area_um2,9112.5
wcb_partition_kit,excepted_endpoints,0
wcb_partition_kit,exceptions,2
wcb_partition_kit,hold_slack_ns,0.008819
wcb_partition_kit,period_ns,1.111
wcb_partition_kit,power_mw,34.9736
wcb_partition_kit,setup_slack_ns,0.12319
wcb_partition_kit,synth_cells,21453
wcb_partition_kit,timed_endpoints,17894
wcb_partition_kit,wire_length_um,155254
wcb_top,bench_read_latency_cycles,8
wcb_top,bench_store_bytes_per_cycle,128
wcb_top,cell_area_um2,9494.64
wcb_top,core_area_um2,166318
wcb_top,die_area_um2,168192
wcb_top,excepted_endpoints,432
wcb_top,exceptions,14
wcb_top,hold_slack_ns,0.007086
wcb_top,max_delays_ns,11.111
wcb_top,period_ns,1.111
wcb_top,power_mw,314.029
wcb_top,setup_slack_ns,0.040978
wcb_top,synth_cells,39643
wcb_top,timed_endpoints,65224
wcb_top,wire_length_um,3.08453e+06
wcb_top_kit,bench_read_latency_cycles,8
wcb_top_kit,bench_store_bytes_per_cycle,128
wcb_top_kit,cell_area_um2,9510.87
wcb_top_kit,core_area_um2,166318
wcb_top_kit,die_area_um2,168192
wcb_top_kit,excepted_endpoints,432
wcb_top_kit,exceptions,14
wcb_top_kit,hold_slack_ns,0.008891
wcb_top_kit,max_delays_ns,11.111
wcb_top_kit,period_ns,1.111
wcb_top_kit,power_mw,315.04
wcb_top_kit,setup_slack_ns,0.038318
wcb_top_kit,synth_cells,90973
wcb_top_kit,timed_endpoints,65224
wcb_top_kit,wire_length_um,3.08156e+06
