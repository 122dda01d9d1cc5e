name,figure,value
ceq_top,bench_eq_latency_cycles,12
ceq_top,bench_frame_cycles,48562
ceq_top,cell_area_um2,1.33122e+06
ceq_top,core_area_um2,5.08342e+06
ceq_top,die_area_um2,5.18362e+06
ceq_top,excepted_endpoints,416
ceq_top,exceptions,16
ceq_top,hold_slack_ns,-0.177596
ceq_top,max_delays_ns,8.695
ceq_top,period_ns,8.695
ceq_top,setup_slack_ns,-1.5843
ceq_top,synth_cells,63721
ceq_top,timed_endpoints,42514
ceq_top,wire_length_um,4.47576e+06
