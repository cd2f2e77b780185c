name,figure,value
jaleo_nr,bench_frame_cycles,2407
jaleo_nr,bench_lanes,24
jaleo_nr,bench_latency_cycles,2565
jaleo_nr,cell_area_um2,10226
jaleo_nr,core_area_um2,60920.9
jaleo_nr,die_area_um2,62000.6
jaleo_nr,excepted_endpoints,8920
jaleo_nr,exceptions,15
jaleo_nr,frame_cycles_over_mac,198.667
jaleo_nr,hold_slack_ns,0.003156
jaleo_nr,latency_lane_bound,4065
jaleo_nr,max_delays_ns,8.389
jaleo_nr,period_ns,0.889
jaleo_nr,power_mw,95.283
jaleo_nr,setup_slack_ns,0.026557
jaleo_nr,synth_cells,65460
jaleo_nr,timed_endpoints,48621
jaleo_nr,wire_length_um,569063
