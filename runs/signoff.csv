name,figure,value
efpga_partition,bench_config_cycles,1183
efpga_partition,bench_config_words,592
efpga_partition,bench_cycles,5823
efpga_partition,bench_user_end_ns,36281
efpga_partition,bench_user_start_ns,30678
efpga_partition,cell_area_um2,239300
efpga_partition,core_area_um2,577251
efpga_partition,die_area_um2,610023
efpga_partition,excepted_endpoints,8870
efpga_partition,exceptions,13
efpga_partition,hold_slack_ns,-0.418325
efpga_partition,multicycles,10
efpga_partition,period_ns,12.82
efpga_partition,power_mw,5.76195
efpga_partition,setup_slack_ns,-0.650747
efpga_partition,synth_cells,29138
efpga_partition,timed_endpoints,10452
efpga_partition,wire_length_um,1.94795e+06
