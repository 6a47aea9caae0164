set core_utilization 0.48
set cts_max_skew 30
