name,figure,value
ccl,bench_drain_cycles,17362
ccl,bench_frame_cycles,33862
ccl,cell_area_um2,495496
ccl,core_area_um2,3.22637e+06
ccl,die_area_um2,3.45178e+06
ccl,excepted_endpoints,779
ccl,exceptions,17
ccl,hold_slack_ns,0.09543
ccl,max_delays_ns,70
ccl,period_ns,10
ccl,power_mw,11.6069
ccl,setup_slack_ns,1.45897
ccl,synth_cells,27999
ccl,timed_endpoints,17694
ccl,wire_length_um,2.09816e+06
ccl_metal_eco,bench_drain_cycles,17362
ccl_metal_eco,bench_frame_cycles,33862
ccl_metal_eco,cell_area_um2,495496
ccl_metal_eco,core_area_um2,3.22637e+06
ccl_metal_eco,die_area_um2,3.45178e+06
ccl_metal_eco,excepted_endpoints,779
ccl_metal_eco,exceptions,17
ccl_metal_eco,hold_slack_ns,0.09543
ccl_metal_eco,max_delays_ns,70
ccl_metal_eco,period_ns,10
ccl_metal_eco,power_mw,11.6111
ccl_metal_eco,setup_slack_ns,1.45897
ccl_metal_eco,synth_cells,27958
ccl_metal_eco,timed_endpoints,17694
ccl_metal_eco,wire_length_um,2.10233e+06
ccl_revb,bench_drain_cycles,17362
ccl_revb,bench_frame_cycles,33862
ccl_revb,cell_area_um2,495496
ccl_revb,core_area_um2,3.22637e+06
ccl_revb,die_area_um2,3.45178e+06
ccl_revb,eco_cells_touched,20
ccl_revb,excepted_endpoints,779
ccl_revb,exceptions,17
ccl_revb,hold_slack_ns,0.09543
ccl_revb,max_delays_ns,70
ccl_revb,period_ns,10
ccl_revb,power_mw,11.6066
ccl_revb,setup_slack_ns,1.45897
ccl_revb,synth_cells,27999
ccl_revb,timed_endpoints,17694
ccl_revb,wire_length_um,2.09812e+06
ccl_revb_metal_eco,bench_drain_cycles,17362
ccl_revb_metal_eco,bench_frame_cycles,33862
ccl_revb_metal_eco,cell_area_um2,495496
ccl_revb_metal_eco,core_area_um2,3.22637e+06
ccl_revb_metal_eco,die_area_um2,3.45178e+06
ccl_revb_metal_eco,eco_cells_touched,0
ccl_revb_metal_eco,excepted_endpoints,779
ccl_revb_metal_eco,exceptions,17
ccl_revb_metal_eco,hold_slack_ns,0.09543
ccl_revb_metal_eco,max_delays_ns,70
ccl_revb_metal_eco,period_ns,10
ccl_revb_metal_eco,power_mw,11.6109
ccl_revb_metal_eco,setup_slack_ns,0.592257
ccl_revb_metal_eco,synth_cells,27958
ccl_revb_metal_eco,timed_endpoints,17694
ccl_revb_metal_eco,wire_length_um,2.10229e+06
