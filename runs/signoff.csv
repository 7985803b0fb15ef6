name,figure,value
pnt,bench_alone_latency_cycles,33
pnt,bench_cycles,95874
pnt,bench_drain_cycles,15937
pnt,bench_input_stall_cycles,0
pnt,bench_lanes,2
pnt,bench_latency_cycles,33
pnt,cell_area_um2,27662.9
pnt,core_area_um2,119043
pnt,die_area_um2,122085
pnt,drain_lane_cycles,31874
pnt,excepted_endpoints,9820
pnt,exceptions,19
pnt,hold_slack_ns,0.010026
pnt,max_delays_ns,15.694
pnt,period_ns,0.694
pnt,power_mw,270.203
pnt,setup_slack_ns,0.003924
pnt,synth_cells,138370
pnt,timed_endpoints,136328
pnt,wire_length_um,1.50877e+06
pnt_saturation,bench_alone_latency_cycles,33
pnt_saturation,bench_cycles,174051
pnt_saturation,bench_drain_cycles,15937
pnt_saturation,bench_input_stall_cycles,0
pnt_saturation,bench_lanes,2
pnt_saturation,bench_latency_cycles,33
pnt_saturation,cell_area_um2,28348.3
pnt_saturation,core_area_um2,119043
pnt_saturation,die_area_um2,122085
pnt_saturation,drain_lane_cycles,31874
pnt_saturation,excepted_endpoints,10223
pnt_saturation,exceptions,20
pnt_saturation,hold_slack_ns,0.009274
pnt_saturation,max_delays_ns,15.694
pnt_saturation,period_ns,0.694
pnt_saturation,power_mw,283.903
pnt_saturation,setup_slack_ns,0.006615
pnt_saturation,synth_cells,147274
pnt_saturation,timed_endpoints,140933
pnt_saturation,wire_length_um,1.57411e+06
