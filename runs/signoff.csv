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
