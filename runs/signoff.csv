name,figure,value
efpga_partition,bench_config_cycles,1183
efpga_partition,bench_config_words,592
efpga_partition,bench_cycles,5823
efpga_partition,bench_user_end_ns,36281
efpga_partition,bench_user_start_ns,30678
efpga_partition,cell_area_um2,251963
efpga_partition,core_area_um2,721442
efpga_partition,die_area_um2,757877
efpga_partition,excepted_endpoints,926
efpga_partition,exceptions,12
efpga_partition,hold_slack_ns,0.06486
efpga_partition,multicycles,7
efpga_partition,period_ns,12.82
efpga_partition,power_mw,6.43785
efpga_partition,setup_slack_ns,-0.013836
efpga_partition,synth_cells,30321
efpga_partition,timed_endpoints,10522
efpga_partition,wire_length_um,1.95228e+06
efpga_top,bench_config_cycles,1183
efpga_top,bench_config_words,592
efpga_top,bench_cycles,5823
efpga_top,bench_user_end_ns,36281
efpga_top,bench_user_start_ns,30678
efpga_top,cell_area_um2,251187
efpga_top,config_cycles_per_word,1.99831
efpga_top,core_area_um2,7.21164e+06
efpga_top,die_area_um2,7.26692e+06
efpga_top,excepted_endpoints,2646
efpga_top,exceptions,18
efpga_top,hold_slack_ns,0.06606
efpga_top,max_delays_ns,6
efpga_top,multicycles,7
efpga_top,period_ns,12.82
efpga_top,power_mw,78.1965
efpga_top,setup_slack_ns,-1.26314
efpga_top,synth_cells,11805
efpga_top,timed_endpoints,14153
efpga_top,wire_length_um,2.77297e+06
