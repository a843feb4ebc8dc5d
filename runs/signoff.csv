name,figure,value
ste_partition,bench_virus_end_ns,422853
ste_partition,cell_area_um2,498407
ste_partition,core_area_um2,1.42922e+06
ste_partition,die_area_um2,1.44968e+06
ste_partition,excepted_endpoints,8370
ste_partition,exceptions,4
ste_partition,hold_slack_ns,0.077008
ste_partition,max_delays_ns,48.474
ste_partition,period_ns,8.474
ste_partition,power_mw,50.9417
ste_partition,setup_slack_ns,0.884948
ste_partition,synth_cells,24267
ste_partition,timed_endpoints,25675
ste_partition,wire_length_um,1.34103e+06
ste_partition_125,bench_mbist_cycles,10248
ste_partition_125,bench_virus_end_ns,399200
ste_partition_125,cell_area_um2,503242
ste_partition_125,core_area_um2,1.42922e+06
ste_partition_125,die_area_um2,1.44968e+06
ste_partition_125,excepted_endpoints,8774
ste_partition_125,exceptions,4
ste_partition_125,hold_slack_ns,0.043829
ste_partition_125,max_delays_ns,48
ste_partition_125,period_ns,8
ste_partition_125,power_mw,47.0453
ste_partition_125,setup_slack_ns,0.966242
ste_partition_125,synth_cells,22575
ste_partition_125,timed_endpoints,31414
ste_partition_125,wire_length_um,1.38862e+06
ste_top,bench_lanes,13
ste_top,bench_point_cycles,1152
ste_top,bench_virus_end_ns,422849
ste_top,bench_virus_iq_toggle,1
ste_top,cell_area_um2,320864
ste_top,core_area_um2,1.12407e+06
ste_top,die_area_um2,7.39479e+06
ste_top,excepted_endpoints,5882
ste_top,exceptions,6
ste_top,frames_per_s,400.119
ste_top,hold_slack_ns,0.035441
ste_top,max_delays_ns,58.474
ste_top,period_ns,8.474
ste_top,power_mw,246.237
ste_top,setup_slack_ns,0.463426
ste_top,synth_cells,13923
ste_top,timed_endpoints,19272
ste_top,wire_length_um,1.86454e+06
ste_top-gated_count,bench_lanes,13
ste_top-gated_count,bench_point_cycles,1152
ste_top-gated_count,bench_virus_end_ns,422849
ste_top-gated_count,bench_virus_iq_toggle,1
ste_top-gated_count,cell_area_um2,334218
ste_top-gated_count,core_area_um2,1.12407e+06
ste_top-gated_count,die_area_um2,7.39479e+06
ste_top-gated_count,excepted_endpoints,6126
ste_top-gated_count,exceptions,6
ste_top-gated_count,frames_per_s,400.119
ste_top-gated_count,hold_slack_ns,0.035528
ste_top-gated_count,max_delays_ns,58.474
ste_top-gated_count,period_ns,8.474
ste_top-gated_count,power_mw,247.005
ste_top-gated_count,setup_slack_ns,0.46356
ste_top-gated_count,synth_cells,14470
ste_top-gated_count,timed_endpoints,20021
ste_top-gated_count,wire_length_um,1.98579e+06
ste_top_125,bench_lanes,13
ste_top_125,bench_mbist_cycles,10253
ste_top_125,bench_point_cycles,1152
ste_top_125,bench_virus_end_ns,399197
ste_top_125,bench_virus_iq_toggle,1
ste_top_125,cell_area_um2,327298
ste_top_125,core_area_um2,1.12407e+06
ste_top_125,die_area_um2,7.39479e+06
ste_top_125,excepted_endpoints,6514
ste_top_125,exceptions,8
ste_top_125,frames_per_s,423.855
ste_top_125,hold_slack_ns,0.084903
ste_top_125,max_delays_ns,58
ste_top_125,period_ns,8
ste_top_125,power_mw,218.857
ste_top_125,setup_slack_ns,0.452628
ste_top_125,synth_cells,9659
ste_top_125,timed_endpoints,24542
ste_top_125,wire_length_um,1.90121e+06
ste_top_125-unknown_writes,bench_lanes,13
ste_top_125-unknown_writes,bench_point_cycles,1152
ste_top_125-unknown_writes,bench_virus_end_ns,399197
ste_top_125-unknown_writes,bench_virus_iq_toggle,1
ste_top_125-unknown_writes,cell_area_um2,343597
ste_top_125-unknown_writes,core_area_um2,1.12407e+06
ste_top_125-unknown_writes,die_area_um2,7.39479e+06
ste_top_125-unknown_writes,excepted_endpoints,6126
ste_top_125-unknown_writes,exceptions,6
ste_top_125-unknown_writes,frames_per_s,423.855
ste_top_125-unknown_writes,hold_slack_ns,0.127549
ste_top_125-unknown_writes,max_delays_ns,58
ste_top_125-unknown_writes,period_ns,8
ste_top_125-unknown_writes,power_mw,262.707
ste_top_125-unknown_writes,setup_slack_ns,0.33393
ste_top_125-unknown_writes,synth_cells,14380
ste_top_125-unknown_writes,timed_endpoints,23071
ste_top_125-unknown_writes,wire_length_um,1.93739e+06
