name,figure,value
pnt,bench_alone_latency_cycles,33
pnt,bench_cycles,95874
pnt,bench_drain_cycles,15937
pnt,bench_input_stall_cycles,0
pnt,bench_lanes,2
pnt,bench_latency_cycles,33
pnt,cell_area_um2,27537.4
pnt,core_area_um2,119043
pnt,die_area_um2,122085
pnt,drain_lane_cycles,31874
pnt,excepted_endpoints,9822
pnt,exceptions,19
pnt,hold_slack_ns,0.008939
pnt,max_delays_ns,15.694
pnt,period_ns,0.694
pnt,power_mw,269.734
pnt,setup_slack_ns,0.004766
pnt,synth_cells,145365
pnt,timed_endpoints,136329
pnt,wire_length_um,1.49274e+06
