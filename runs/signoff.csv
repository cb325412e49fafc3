name,figure,value
mmcs,bench_arm_latency_cycles,22
mmcs,bench_stream_cycles,192
mmcs,cell_area_um2,11301.1
mmcs,core_area_um2,22096
mmcs,die_area_um2,23097.6
mmcs,excepted_endpoints,1716
mmcs,exceptions,20
mmcs,hold_slack_ns,0.002366
mmcs,max_delays_ns,11
mmcs,period_ns,1
mmcs,power_mw,34.8582
mmcs,setup_slack_ns,0.009763
mmcs,synth_cells,77462
mmcs,timed_endpoints,40002
mmcs,wire_length_um,409518
