name,figure,value
ldec,bench_literals_per_kcycle,2003
ldec,cell_area_um2,12874.9
ldec,core_area_um2,55358.4
ldec,die_area_um2,58126.7
ldec,excepted_endpoints,3512
ldec,exceptions,16
ldec,hold_slack_ns,0.002369
ldec,max_delays_ns,5.0666
ldec,period_ns,1.0666
ldec,power_mw,92.3659
ldec,setup_slack_ns,0.010241
ldec,synth_cells,56637
ldec,timed_endpoints,82604
ldec,wire_length_um,850259
ldec_narrow,bench_literals_per_kcycle,2003
ldec_narrow,cell_area_um2,12886.9
ldec_narrow,core_area_um2,50325.8
ldec_narrow,die_area_um2,53053.3
ldec_narrow,excepted_endpoints,3512
ldec_narrow,exceptions,16
ldec_narrow,hold_slack_ns,0.003312
ldec_narrow,max_delays_ns,5.0666
ldec_narrow,period_ns,1.0666
ldec_narrow,power_mw,95.081
ldec_narrow,setup_slack_ns,0.010027
ldec_narrow,synth_cells,56637
ldec_narrow,timed_endpoints,82604
ldec_narrow,wire_length_um,1.19018e+06
