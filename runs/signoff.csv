name,figure,value
lifford_ord,bench_latency_max_ns,8.804
lifford_ord,bench_split_rsp_gbyte_s,32.02
lifford_ord,bench_throughput_gbyte_s,64
lifford_ord,bench_writes_127_gbyte_s,55.68
lifford_ord,bench_writes_bound_gbyte_s,64
lifford_ord,cell_area_um2,8409
lifford_ord,core_area_um2,24508.4
lifford_ord,die_area_um2,25568.4
lifford_ord,excepted_endpoints,1306
lifford_ord,exceptions,17
lifford_ord,hold_slack_ns,0.001969
lifford_ord,max_delays_ns,1.309
lifford_ord,period_ns,1
lifford_ord,power_mw,198.188
lifford_ord,setup_slack_ns,0.006393
lifford_ord,synth_cells,46763
lifford_ord,timed_endpoints,49840
lifford_ord,wire_length_um,661147
lifford_ord_eco,bench_latency_max_ns,8.804
lifford_ord_eco,bench_split_rsp_gbyte_s,32.02
lifford_ord_eco,bench_throughput_gbyte_s,64
lifford_ord_eco,bench_writes_127_gbyte_s,55.68
lifford_ord_eco,bench_writes_bound_gbyte_s,64
lifford_ord_eco,cell_area_um2,8335.39
lifford_ord_eco,core_area_um2,24508.4
lifford_ord_eco,die_area_um2,25568.4
lifford_ord_eco,excepted_endpoints,1280
lifford_ord_eco,exceptions,14
lifford_ord_eco,hold_slack_ns,0.006504
lifford_ord_eco,max_delays_ns,0.909
lifford_ord_eco,period_ns,1
lifford_ord_eco,power_mw,198.267
lifford_ord_eco,setup_slack_ns,0.013068
lifford_ord_eco,synth_cells,46632
lifford_ord_eco,timed_endpoints,49866
lifford_ord_eco,wire_length_um,654051
