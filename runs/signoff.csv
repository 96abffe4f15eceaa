name,figure,value
eoc_partition,bench_cycles,17874
eoc_partition,bench_out_words_per_cycle,1
eoc_partition,bench_pixels_per_cycle,1009
eoc_partition,cell_area_um2,503536
eoc_partition,core_area_um2,1.54993e+06
eoc_partition,die_area_um2,1.5749e+06
eoc_partition,excepted_endpoints,0
eoc_partition,exceptions,5
eoc_partition,hold_slack_ns,0.039579
eoc_partition,period_ns,7.5
eoc_partition,power_mw,12.4586
eoc_partition,setup_slack_ns,0.108741
eoc_partition,synth_cells,20474
eoc_partition,timed_endpoints,20393
eoc_partition,wire_length_um,1.89021e+06
eoc_top,bench_backlog_words_per_cycle,1
eoc_top,bench_cycles,17874
eoc_top,bench_latency_cycles,16
eoc_top,bench_out_words_per_cycle,1
eoc_top,bench_pixels_per_cycle,1009
eoc_top,cell_area_um2,412705
eoc_top,core_area_um2,8.08907e+06
eoc_top,die_area_um2,8.1648e+06
eoc_top,excepted_endpoints,1932
eoc_top,exceptions,15
eoc_top,hold_slack_ns,0.060064
eoc_top,max_delays_ns,32.5
eoc_top,period_ns,7.5
eoc_top,power_mw,75.9571
eoc_top,setup_slack_ns,0.117426
eoc_top,synth_cells,8150
eoc_top,timed_endpoints,19569
eoc_top,wire_length_um,2.65663e+06
