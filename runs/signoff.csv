name,figure,value
eoc_partition,bench_cycles,11644
eoc_partition,bench_out_words_per_cycle,1
eoc_partition,bench_pixels_per_cycle,1009
eoc_partition,cell_area_um2,508135
eoc_partition,core_area_um2,1.54993e+06
eoc_partition,die_area_um2,1.5749e+06
eoc_partition,excepted_endpoints,0
eoc_partition,exceptions,5
eoc_partition,hold_slack_ns,0.014186
eoc_partition,period_ns,7.5
eoc_partition,power_mw,12.5238
eoc_partition,setup_slack_ns,0.177354
eoc_partition,synth_cells,20474
eoc_partition,timed_endpoints,20393
eoc_partition,wire_length_um,1.87707e+06
