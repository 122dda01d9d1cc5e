name,figure,value
ceq_top,bench_eq_latency_cycles,12
ceq_top,bench_frame_cycles,48459
ceq_top,cell_area_um2,1.64355e+06
ceq_top,core_area_um2,5.55318e+06
ceq_top,die_area_um2,5.59355e+06
ceq_top,excepted_endpoints,416
ceq_top,exceptions,16
ceq_top,hold_slack_ns,0.049994
ceq_top,max_delays_ns,8.695
ceq_top,outline_utilization,0.539234
ceq_top,period_ns,8.695
ceq_top,power_mw,60.4923
ceq_top,setup_slack_ns,0.078154
ceq_top,synth_cells,81921
ceq_top,timed_endpoints,52907
ceq_top,wire_length_um,5.45828e+06
ceq_top_respin,bench_eq_latency_cycles,12
ceq_top_respin,bench_frame_cycles,48459
ceq_top_respin,cell_area_um2,1.64355e+06
ceq_top_respin,core_area_um2,5.55318e+06
ceq_top_respin,die_area_um2,5.59355e+06
ceq_top_respin,excepted_endpoints,420
ceq_top_respin,exceptions,16
ceq_top_respin,hold_slack_ns,0.049551
ceq_top_respin,max_delays_ns,8.695
ceq_top_respin,outline_utilization,0.539234
ceq_top_respin,period_ns,8.695
ceq_top_respin,power_mw,60.4943
ceq_top_respin,setup_slack_ns,0.079099
ceq_top_respin,synth_cells,81867
ceq_top_respin,timed_endpoints,52913
ceq_top_respin,wire_length_um,5.46231e+06
