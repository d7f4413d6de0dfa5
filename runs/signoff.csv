name,figure,value
windlass_tc,bench_cycles_per_event,512
windlass_tc,bench_lane_pair_tests,1024
windlass_tc,bench_latency_cycles,16
windlass_tc,cell_area_um2,12282.9
windlass_tc,core_area_um2,29230
windlass_tc,die_area_um2,30233.1
windlass_tc,excepted_endpoints,428
windlass_tc,exceptions,28
windlass_tc,hold_slack_ns,0.007074
windlass_tc,max_delays_ns,0.7
windlass_tc,multicycles,3
windlass_tc,period_ns,0.714286
windlass_tc,power_mw,143.969
windlass_tc,setup_slack_ns,0.015574
windlass_tc,synth_cells,71313
windlass_tc,timed_endpoints,64246
windlass_tc,wire_length_um,625086
