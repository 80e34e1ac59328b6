name,figure,value
gimlet_vd,bench_throughput_mbps,152.01
gimlet_vd,cell_area_um2,382920
gimlet_vd,core_area_um2,4.5627e+06
gimlet_vd,die_area_um2,4.66623e+06
gimlet_vd,excepted_endpoints,436
gimlet_vd,exceptions,12
gimlet_vd,hold_slack_ns,0.054187
gimlet_vd,max_delays_ns,13.157
gimlet_vd,period_ns,13.157
gimlet_vd,power_mw,93.825
gimlet_vd,setup_slack_ns,1.09411
gimlet_vd,synth_cells,25378
gimlet_vd,timed_endpoints,23165
gimlet_vd,wire_length_um,1.98309e+06
gimlet_vd_84,bench_throughput_mbps,168.011
gimlet_vd_84,cell_area_um2,390751
gimlet_vd_84,core_area_um2,4.5627e+06
gimlet_vd_84,die_area_um2,4.66623e+06
gimlet_vd_84,excepted_endpoints,436
gimlet_vd_84,exceptions,12
gimlet_vd_84,hold_slack_ns,0.119655
gimlet_vd_84,max_delays_ns,11.904
gimlet_vd_84,period_ns,11.904
gimlet_vd_84,power_mw,102.919
gimlet_vd_84,setup_slack_ns,0.650521
gimlet_vd_84,synth_cells,25907
gimlet_vd_84,timed_endpoints,23165
gimlet_vd_84,wire_length_um,1.9969e+06
gimlet_vd_84_eco1,bench_throughput_mbps,168.011
gimlet_vd_84_eco1,cell_area_um2,390751
gimlet_vd_84_eco1,core_area_um2,4.5627e+06
gimlet_vd_84_eco1,die_area_um2,4.66623e+06
gimlet_vd_84_eco1,excepted_endpoints,436
gimlet_vd_84_eco1,exceptions,12
gimlet_vd_84_eco1,hold_slack_ns,0.118568
gimlet_vd_84_eco1,max_delays_ns,11.904
gimlet_vd_84_eco1,period_ns,11.904
gimlet_vd_84_eco1,power_mw,102.921
gimlet_vd_84_eco1,setup_slack_ns,0.650762
gimlet_vd_84_eco1,synth_cells,25968
gimlet_vd_84_eco1,timed_endpoints,23165
gimlet_vd_84_eco1,wire_length_um,1.99776e+06
gimlet_vd_c,bench_throughput_mbps,152.01
gimlet_vd_c,cell_area_um2,394946
gimlet_vd_c,core_area_um2,3.34951e+06
gimlet_vd_c,die_area_um2,3.43518e+06
gimlet_vd_c,excepted_endpoints,436
gimlet_vd_c,exceptions,12
gimlet_vd_c,hold_slack_ns,0.093716
gimlet_vd_c,max_delays_ns,13.157
gimlet_vd_c,period_ns,13.157
gimlet_vd_c,power_mw,94.3628
gimlet_vd_c,setup_slack_ns,1.51172
gimlet_vd_c,synth_cells,25378
gimlet_vd_c,timed_endpoints,23165
gimlet_vd_c,wire_length_um,2.18645e+06
gimlet_vd_c_eco1,bench_throughput_mbps,152.01
gimlet_vd_c_eco1,cell_area_um2,394946
gimlet_vd_c_eco1,core_area_um2,3.34951e+06
gimlet_vd_c_eco1,die_area_um2,3.43518e+06
gimlet_vd_c_eco1,excepted_endpoints,436
gimlet_vd_c_eco1,exceptions,12
gimlet_vd_c_eco1,hold_slack_ns,0.09371
gimlet_vd_c_eco1,max_delays_ns,13.157
gimlet_vd_c_eco1,period_ns,13.157
gimlet_vd_c_eco1,power_mw,94.3675
gimlet_vd_c_eco1,setup_slack_ns,1.51169
gimlet_vd_c_eco1,synth_cells,25436
gimlet_vd_c_eco1,timed_endpoints,23165
gimlet_vd_c_eco1,wire_length_um,2.18788e+06
gimlet_vd_eco1,bench_throughput_mbps,152.01
gimlet_vd_eco1,cell_area_um2,382920
gimlet_vd_eco1,core_area_um2,4.5627e+06
gimlet_vd_eco1,die_area_um2,4.66623e+06
gimlet_vd_eco1,excepted_endpoints,436
gimlet_vd_eco1,exceptions,12
gimlet_vd_eco1,hold_slack_ns,0.054187
gimlet_vd_eco1,max_delays_ns,13.157
gimlet_vd_eco1,period_ns,13.157
gimlet_vd_eco1,power_mw,93.8279
gimlet_vd_eco1,setup_slack_ns,1.09174
gimlet_vd_eco1,synth_cells,25436
gimlet_vd_eco1,timed_endpoints,23165
gimlet_vd_eco1,wire_length_um,1.98438e+06
gimlet_vd_m,bench_throughput_mbps,152.01
gimlet_vd_m,cell_area_um2,377378
gimlet_vd_m,core_area_um2,4.11974e+06
gimlet_vd_m,die_area_um2,4.21469e+06
gimlet_vd_m,excepted_endpoints,436
gimlet_vd_m,exceptions,12
gimlet_vd_m,hold_slack_ns,0.122564
gimlet_vd_m,max_delays_ns,13.157
gimlet_vd_m,period_ns,13.157
gimlet_vd_m,power_mw,83.9438
gimlet_vd_m,setup_slack_ns,0.775419
gimlet_vd_m,synth_cells,25326
gimlet_vd_m,timed_endpoints,22409
gimlet_vd_m,wire_length_um,1.89135e+06
