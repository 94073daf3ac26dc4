name,figure,value
ccl,bench_drain_cycles,17362
ccl,bench_frame_cycles,33862
ccl,cell_area_um2,515676
ccl,core_area_um2,3.22637e+06
ccl,die_area_um2,3.45178e+06
ccl,excepted_endpoints,778
ccl,exceptions,17
ccl,hold_slack_ns,0.089733
ccl,max_delays_ns,70
ccl,period_ns,10
ccl,power_mw,23.7891
ccl,setup_slack_ns,1.37614
ccl,synth_cells,27845
ccl,timed_endpoints,17624
ccl,wire_length_um,2.20547e+06
ccl_revb,bench_drain_cycles,17362
ccl_revb,bench_frame_cycles,33862
ccl_revb,cell_area_um2,515676
ccl_revb,core_area_um2,3.22637e+06
ccl_revb,die_area_um2,3.45178e+06
ccl_revb,eco_cells_touched,20
ccl_revb,excepted_endpoints,778
ccl_revb,exceptions,17
ccl_revb,hold_slack_ns,0.089733
ccl_revb,max_delays_ns,70
ccl_revb,period_ns,10
ccl_revb,power_mw,23.7898
ccl_revb,setup_slack_ns,1.37614
ccl_revb,synth_cells,27845
ccl_revb,timed_endpoints,17624
ccl_revb,wire_length_um,2.20564e+06
