name,figure,value
mmcs,bench_arm_latency_cycles,22
mmcs,bench_stream_cycles,192
mmcs,cell_area_um2,11285.7
mmcs,core_area_um2,22096
mmcs,die_area_um2,23097.6
mmcs,excepted_endpoints,1716
mmcs,exceptions,20
mmcs,hold_slack_ns,0.007923
mmcs,max_delays_ns,11
mmcs,period_ns,1
mmcs,power_mw,34.9291
mmcs,setup_slack_ns,0.005412
mmcs,synth_cells,77095
mmcs,timed_endpoints,39990
mmcs,wire_length_um,408787
