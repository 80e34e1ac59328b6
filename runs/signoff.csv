name,figure,value
gimlet_vd,bench_throughput_mbps,152.01
gimlet_vd,cell_area_um2,378145
gimlet_vd,core_area_um2,4.5627e+06
gimlet_vd,die_area_um2,4.66623e+06
gimlet_vd,excepted_endpoints,436
gimlet_vd,exceptions,12
gimlet_vd,hold_slack_ns,0.136274
gimlet_vd,max_delays_ns,13.157
gimlet_vd,period_ns,13.157
gimlet_vd,power_mw,94.298
gimlet_vd,setup_slack_ns,0.836634
gimlet_vd,synth_cells,25378
gimlet_vd,timed_endpoints,23165
gimlet_vd,wire_length_um,1.9797e+06
gimlet_vd_84,bench_throughput_mbps,168.011
gimlet_vd_84,cell_area_um2,377854
gimlet_vd_84,core_area_um2,4.5627e+06
gimlet_vd_84,die_area_um2,4.66623e+06
gimlet_vd_84,excepted_endpoints,436
gimlet_vd_84,exceptions,12
gimlet_vd_84,hold_slack_ns,0.095901
gimlet_vd_84,max_delays_ns,11.904
gimlet_vd_84,period_ns,11.904
gimlet_vd_84,power_mw,103.138
gimlet_vd_84,setup_slack_ns,0.752735
gimlet_vd_84,synth_cells,25907
gimlet_vd_84,timed_endpoints,23165
gimlet_vd_84,wire_length_um,1.98808e+06
gimlet_vd_c,bench_throughput_mbps,152.01
gimlet_vd_c,cell_area_um2,389506
gimlet_vd_c,core_area_um2,3.34951e+06
gimlet_vd_c,die_area_um2,3.43518e+06
gimlet_vd_c,excepted_endpoints,436
gimlet_vd_c,exceptions,12
gimlet_vd_c,hold_slack_ns,0.132438
gimlet_vd_c,max_delays_ns,13.157
gimlet_vd_c,period_ns,13.157
gimlet_vd_c,power_mw,95.1369
gimlet_vd_c,setup_slack_ns,1.49697
gimlet_vd_c,synth_cells,25378
gimlet_vd_c,timed_endpoints,23165
gimlet_vd_c,wire_length_um,2.17307e+06
