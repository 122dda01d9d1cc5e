name,figure,value
ceq_top,bench_eq_latency_cycles,12
ceq_top,bench_frame_cycles,49619
ceq_top,cell_area_um2,1.63015e+06
ceq_top,core_area_um2,5.53121e+06
ceq_top,die_area_um2,5.59335e+06
ceq_top,excepted_endpoints,416
ceq_top,exceptions,16
ceq_top,hold_slack_ns,0.041323
ceq_top,max_delays_ns,8.695
ceq_top,outline_utilization,0.538955
ceq_top,period_ns,8.695
ceq_top,power_mw,53.0843
ceq_top,setup_slack_ns,0.270622
ceq_top,synth_cells,79705
ceq_top,timed_endpoints,52459
ceq_top,wire_length_um,5.41662e+06
ceq_top_respin,bench_eq_latency_cycles,12
ceq_top_respin,bench_frame_cycles,49619
ceq_top_respin,cell_area_um2,1.63015e+06
ceq_top_respin,core_area_um2,5.53121e+06
ceq_top_respin,die_area_um2,5.59335e+06
ceq_top_respin,excepted_endpoints,420
ceq_top_respin,exceptions,16
ceq_top_respin,hold_slack_ns,0.03956
ceq_top_respin,max_delays_ns,8.695
ceq_top_respin,outline_utilization,0.538955
ceq_top_respin,period_ns,8.695
ceq_top_respin,power_mw,53.2048
ceq_top_respin,setup_slack_ns,0.273215
ceq_top_respin,synth_cells,79890
ceq_top_respin,timed_endpoints,52465
ceq_top_respin,wire_length_um,5.41924e+06
