name,figure,value
ultx,bench_late_ack_cycles,7
ultx,bench_symbol_cycles,1645
ultx,bench_symbol_interval_cycles,7066
ultx,cell_area_um2,12625.1
ultx,core_area_um2,36473.1
ultx,die_area_um2,37319.7
ultx,excepted_endpoints,508
ultx,exceptions,16
ultx,hold_slack_ns,0.002245
ultx,max_delays_ns,0.943
ultx,period_ns,0.943
ultx,power_mw,36.2113
ultx,setup_slack_ns,0.030491
ultx,synth_cells,73739
ultx,timed_endpoints,45119
ultx,wire_length_um,601899
