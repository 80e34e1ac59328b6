name,figure,value
gimlet_vd,bench_throughput_mbps,152.01
gimlet_vd,cell_area_um2,373529
gimlet_vd,core_area_um2,4.5627e+06
gimlet_vd,die_area_um2,4.66623e+06
gimlet_vd,excepted_endpoints,436
gimlet_vd,exceptions,12
gimlet_vd,hold_slack_ns,0.123503
gimlet_vd,max_delays_ns,13.157
gimlet_vd,period_ns,13.157
gimlet_vd,power_mw,115.207
gimlet_vd,setup_slack_ns,0.687731
gimlet_vd,synth_cells,24923
gimlet_vd,timed_endpoints,23021
gimlet_vd,wire_length_um,1.97372e+06
gimlet_vd_84,bench_throughput_mbps,168.011
gimlet_vd_84,cell_area_um2,376973
gimlet_vd_84,core_area_um2,4.5627e+06
gimlet_vd_84,die_area_um2,4.66623e+06
gimlet_vd_84,excepted_endpoints,436
gimlet_vd_84,exceptions,12
gimlet_vd_84,hold_slack_ns,0.122716
gimlet_vd_84,max_delays_ns,11.904
gimlet_vd_84,period_ns,11.904
gimlet_vd_84,power_mw,127.13
gimlet_vd_84,setup_slack_ns,0.822396
gimlet_vd_84,synth_cells,25433
gimlet_vd_84,timed_endpoints,23021
gimlet_vd_84,wire_length_um,1.94058e+06
