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
