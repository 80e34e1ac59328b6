name,figure,value
gimlet_vd,bench_throughput_mbps,152.01
gimlet_vd,cell_area_um2,396575
gimlet_vd,core_area_um2,4.5627e+06
gimlet_vd,die_area_um2,4.66623e+06
gimlet_vd,excepted_endpoints,846
gimlet_vd,exceptions,18
gimlet_vd,hold_slack_ns,0.122166
gimlet_vd,max_delays_ns,13.157
gimlet_vd,period_ns,13.157
gimlet_vd,power_mw,94.0527
gimlet_vd,setup_slack_ns,1.35091
gimlet_vd,synth_cells,25529
gimlet_vd,timed_endpoints,35679
gimlet_vd,wire_length_um,2.00437e+06
gimlet_vd_84,bench_throughput_mbps,168.011
gimlet_vd_84,cell_area_um2,392016
gimlet_vd_84,core_area_um2,4.5627e+06
gimlet_vd_84,die_area_um2,4.66623e+06
gimlet_vd_84,excepted_endpoints,846
gimlet_vd_84,exceptions,18
gimlet_vd_84,hold_slack_ns,0.07664
gimlet_vd_84,max_delays_ns,11.904
gimlet_vd_84,period_ns,11.904
gimlet_vd_84,power_mw,104.066
gimlet_vd_84,setup_slack_ns,0.576168
gimlet_vd_84,synth_cells,25957
gimlet_vd_84,timed_endpoints,35679
gimlet_vd_84,wire_length_um,1.95314e+06
gimlet_vd_84_eco1,bench_throughput_mbps,168.011
gimlet_vd_84_eco1,cell_area_um2,392016
gimlet_vd_84_eco1,core_area_um2,4.5627e+06
gimlet_vd_84_eco1,die_area_um2,4.66623e+06
gimlet_vd_84_eco1,excepted_endpoints,846
gimlet_vd_84_eco1,exceptions,18
gimlet_vd_84_eco1,hold_slack_ns,0.07664
gimlet_vd_84_eco1,max_delays_ns,11.904
gimlet_vd_84_eco1,period_ns,11.904
gimlet_vd_84_eco1,power_mw,104.068
gimlet_vd_84_eco1,setup_slack_ns,0.57492
gimlet_vd_84_eco1,synth_cells,26004
gimlet_vd_84_eco1,timed_endpoints,35679
gimlet_vd_84_eco1,wire_length_um,1.95452e+06
gimlet_vd_c,bench_throughput_mbps,152.01
gimlet_vd_c,cell_area_um2,391708
gimlet_vd_c,core_area_um2,3.34951e+06
gimlet_vd_c,die_area_um2,3.43518e+06
gimlet_vd_c,excepted_endpoints,846
gimlet_vd_c,exceptions,18
gimlet_vd_c,hold_slack_ns,0.120293
gimlet_vd_c,max_delays_ns,13.157
gimlet_vd_c,period_ns,13.157
gimlet_vd_c,power_mw,95.1674
gimlet_vd_c,setup_slack_ns,1.55085
gimlet_vd_c,synth_cells,25529
gimlet_vd_c,timed_endpoints,35679
gimlet_vd_c,wire_length_um,2.11229e+06
gimlet_vd_c_eco1,bench_throughput_mbps,152.01
gimlet_vd_c_eco1,cell_area_um2,391708
gimlet_vd_c_eco1,core_area_um2,3.34951e+06
gimlet_vd_c_eco1,die_area_um2,3.43518e+06
gimlet_vd_c_eco1,excepted_endpoints,846
gimlet_vd_c_eco1,exceptions,18
gimlet_vd_c_eco1,hold_slack_ns,0.120361
gimlet_vd_c_eco1,max_delays_ns,13.157
gimlet_vd_c_eco1,period_ns,13.157
gimlet_vd_c_eco1,power_mw,95.169
gimlet_vd_c_eco1,setup_slack_ns,1.55026
gimlet_vd_c_eco1,synth_cells,25378
gimlet_vd_c_eco1,timed_endpoints,35679
gimlet_vd_c_eco1,wire_length_um,2.11401e+06
gimlet_vd_eco1,bench_throughput_mbps,152.01
gimlet_vd_eco1,cell_area_um2,396575
gimlet_vd_eco1,core_area_um2,4.5627e+06
gimlet_vd_eco1,die_area_um2,4.66623e+06
gimlet_vd_eco1,excepted_endpoints,846
gimlet_vd_eco1,exceptions,18
gimlet_vd_eco1,hold_slack_ns,0.122166
gimlet_vd_eco1,max_delays_ns,13.157
gimlet_vd_eco1,period_ns,13.157
gimlet_vd_eco1,power_mw,94.0541
gimlet_vd_eco1,setup_slack_ns,1.35034
gimlet_vd_eco1,synth_cells,25378
gimlet_vd_eco1,timed_endpoints,35679
gimlet_vd_eco1,wire_length_um,2.00538e+06
gimlet_vd_m,bench_throughput_mbps,152.01
gimlet_vd_m,cell_area_um2,372581
gimlet_vd_m,core_area_um2,4.11974e+06
gimlet_vd_m,die_area_um2,4.21469e+06
gimlet_vd_m,excepted_endpoints,846
gimlet_vd_m,exceptions,18
gimlet_vd_m,hold_slack_ns,0.064163
gimlet_vd_m,max_delays_ns,13.157
gimlet_vd_m,period_ns,13.157
gimlet_vd_m,power_mw,83.5721
gimlet_vd_m,setup_slack_ns,0.775064
gimlet_vd_m,synth_cells,25385
gimlet_vd_m,timed_endpoints,34543
gimlet_vd_m,wire_length_um,1.83998e+06
