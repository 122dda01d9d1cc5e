name,figure,value
ceq_top,bench_eq_latency_cycles,12
ceq_top,bench_frame_cycles,48874
ceq_top,cell_area_um2,1.6399e+06
ceq_top,core_area_um2,5.55318e+06
ceq_top,die_area_um2,5.59355e+06
ceq_top,excepted_endpoints,416
ceq_top,exceptions,16
ceq_top,hold_slack_ns,0.04825
ceq_top,max_delays_ns,8.695
ceq_top,outline_utilization,0.538578
ceq_top,period_ns,8.695
ceq_top,power_mw,53.2057
ceq_top,setup_slack_ns,0.236012
ceq_top,synth_cells,80715
ceq_top,timed_endpoints,52884
ceq_top,wire_length_um,5.36313e+06
ceq_top_respin,bench_eq_latency_cycles,12
ceq_top_respin,bench_frame_cycles,48874
ceq_top_respin,cell_area_um2,1.64887e+06
ceq_top_respin,core_area_um2,5.57427e+06
ceq_top_respin,die_area_um2,5.63664e+06
ceq_top_respin,excepted_endpoints,420
ceq_top_respin,exceptions,16
ceq_top_respin,hold_slack_ns,0.03956
ceq_top_respin,max_delays_ns,8.695
ceq_top_respin,outline_utilization,0.538149
ceq_top_respin,period_ns,8.695
ceq_top_respin,power_mw,54.3791
ceq_top_respin,setup_slack_ns,-0.001019
ceq_top_respin,synth_cells,80794
ceq_top_respin,timed_endpoints,52890
ceq_top_respin,wire_length_um,5.37897e+06
