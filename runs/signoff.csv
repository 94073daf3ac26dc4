name,figure,value
ccl,bench_drain_cycles,17362
ccl,bench_frame_cycles,33862
ccl,cell_area_um2,481204
ccl,core_area_um2,3.22637e+06
ccl,die_area_um2,3.45178e+06
ccl,excepted_endpoints,779
ccl,exceptions,17
ccl,hold_slack_ns,0.091242
ccl,max_delays_ns,70
ccl,period_ns,10
ccl,power_mw,12.6902
ccl,setup_slack_ns,2.6029
ccl,synth_cells,28184
ccl,timed_endpoints,17783
ccl,wire_length_um,2.0975e+06
ccl_125mhz,bench_drain_cycles,17362
ccl_125mhz,bench_frame_cycles,33862
ccl_125mhz,cell_area_um2,481204
ccl_125mhz,core_area_um2,3.22637e+06
ccl_125mhz,die_area_um2,3.45178e+06
ccl_125mhz,excepted_endpoints,779
ccl_125mhz,exceptions,17
ccl_125mhz,hold_slack_ns,0.091242
ccl_125mhz,max_delays_ns,68
ccl_125mhz,period_ns,8
ccl_125mhz,power_mw,15.7989
ccl_125mhz,setup_slack_ns,0.602896
ccl_125mhz,synth_cells,28184
ccl_125mhz,timed_endpoints,17783
ccl_125mhz,wire_length_um,2.0975e+06
ccl_metal_eco,bench_drain_cycles,17362
ccl_metal_eco,bench_frame_cycles,33862
ccl_metal_eco,cell_area_um2,481204
ccl_metal_eco,core_area_um2,3.22637e+06
ccl_metal_eco,die_area_um2,3.45178e+06
ccl_metal_eco,excepted_endpoints,779
ccl_metal_eco,exceptions,17
ccl_metal_eco,hold_slack_ns,0.091242
ccl_metal_eco,max_delays_ns,70
ccl_metal_eco,period_ns,10
ccl_metal_eco,power_mw,12.6933
ccl_metal_eco,setup_slack_ns,2.59875
ccl_metal_eco,synth_cells,28153
ccl_metal_eco,timed_endpoints,17783
ccl_metal_eco,wire_length_um,2.1008e+06
ccl_metal_eco_125mhz,bench_drain_cycles,17362
ccl_metal_eco_125mhz,bench_frame_cycles,33862
ccl_metal_eco_125mhz,cell_area_um2,481204
ccl_metal_eco_125mhz,core_area_um2,3.22637e+06
ccl_metal_eco_125mhz,die_area_um2,3.45178e+06
ccl_metal_eco_125mhz,excepted_endpoints,779
ccl_metal_eco_125mhz,exceptions,17
ccl_metal_eco_125mhz,hold_slack_ns,0.091242
ccl_metal_eco_125mhz,max_delays_ns,68
ccl_metal_eco_125mhz,period_ns,8
ccl_metal_eco_125mhz,power_mw,15.8029
ccl_metal_eco_125mhz,setup_slack_ns,0.602896
ccl_metal_eco_125mhz,synth_cells,28153
ccl_metal_eco_125mhz,timed_endpoints,17783
ccl_metal_eco_125mhz,wire_length_um,2.1008e+06
ccl_revb,bench_drain_cycles,17362
ccl_revb,bench_frame_cycles,33862
ccl_revb,cell_area_um2,481204
ccl_revb,core_area_um2,3.22637e+06
ccl_revb,die_area_um2,3.45178e+06
ccl_revb,eco_cells_touched,20
ccl_revb,excepted_endpoints,779
ccl_revb,exceptions,17
ccl_revb,hold_slack_ns,0.092258
ccl_revb,max_delays_ns,70
ccl_revb,period_ns,10
ccl_revb,power_mw,12.6894
ccl_revb,setup_slack_ns,1.56653
ccl_revb,synth_cells,28184
ccl_revb,timed_endpoints,17783
ccl_revb,wire_length_um,2.09752e+06
ccl_revb_125mhz,bench_drain_cycles,17362
ccl_revb_125mhz,bench_frame_cycles,33862
ccl_revb_125mhz,cell_area_um2,481204
ccl_revb_125mhz,core_area_um2,3.22637e+06
ccl_revb_125mhz,die_area_um2,3.45178e+06
ccl_revb_125mhz,eco_cells_touched,20
ccl_revb_125mhz,excepted_endpoints,779
ccl_revb_125mhz,exceptions,17
ccl_revb_125mhz,hold_slack_ns,0.092258
ccl_revb_125mhz,max_delays_ns,68
ccl_revb_125mhz,period_ns,8
ccl_revb_125mhz,power_mw,15.7979
ccl_revb_125mhz,setup_slack_ns,0.602896
ccl_revb_125mhz,synth_cells,28184
ccl_revb_125mhz,timed_endpoints,17783
ccl_revb_125mhz,wire_length_um,2.09752e+06
ccl_revb_metal_eco,bench_drain_cycles,17362
ccl_revb_metal_eco,bench_frame_cycles,33862
ccl_revb_metal_eco,cell_area_um2,481204
ccl_revb_metal_eco,core_area_um2,3.22637e+06
ccl_revb_metal_eco,die_area_um2,3.45178e+06
ccl_revb_metal_eco,eco_cells_touched,0
ccl_revb_metal_eco,excepted_endpoints,779
ccl_revb_metal_eco,exceptions,17
ccl_revb_metal_eco,hold_slack_ns,0.092258
ccl_revb_metal_eco,max_delays_ns,70
ccl_revb_metal_eco,period_ns,10
ccl_revb_metal_eco,power_mw,12.6925
ccl_revb_metal_eco,setup_slack_ns,1.56653
ccl_revb_metal_eco,synth_cells,28153
ccl_revb_metal_eco,timed_endpoints,17783
ccl_revb_metal_eco,wire_length_um,2.10082e+06
ccl_revb_metal_eco_125mhz,bench_drain_cycles,17362
ccl_revb_metal_eco_125mhz,bench_frame_cycles,33862
ccl_revb_metal_eco_125mhz,cell_area_um2,481204
ccl_revb_metal_eco_125mhz,core_area_um2,3.22637e+06
ccl_revb_metal_eco_125mhz,die_area_um2,3.45178e+06
ccl_revb_metal_eco_125mhz,eco_cells_touched,0
ccl_revb_metal_eco_125mhz,excepted_endpoints,779
ccl_revb_metal_eco_125mhz,exceptions,17
ccl_revb_metal_eco_125mhz,hold_slack_ns,0.092258
ccl_revb_metal_eco_125mhz,max_delays_ns,68
ccl_revb_metal_eco_125mhz,period_ns,8
ccl_revb_metal_eco_125mhz,power_mw,15.8019
ccl_revb_metal_eco_125mhz,setup_slack_ns,0.598745
ccl_revb_metal_eco_125mhz,synth_cells,28153
ccl_revb_metal_eco_125mhz,timed_endpoints,17783
ccl_revb_metal_eco_125mhz,wire_length_um,2.10082e+06
ccl_square,bench_drain_cycles,17362
ccl_square,bench_frame_cycles,33862
ccl_square,cell_area_um2,488910
ccl_square,core_area_um2,2.82916e+06
ccl_square,die_area_um2,3.03627e+06
ccl_square,excepted_endpoints,778
ccl_square,exceptions,17
ccl_square,hold_slack_ns,0.09319
ccl_square,max_delays_ns,70
ccl_square,period_ns,10
ccl_square,power_mw,12.8272
ccl_square,setup_slack_ns,1.4493
ccl_square,synth_cells,28171
ccl_square,timed_endpoints,17806
ccl_square,wire_length_um,2.32209e+06
ccl_square_125mhz,bench_drain_cycles,17362
ccl_square_125mhz,bench_frame_cycles,33862
ccl_square_125mhz,cell_area_um2,488910
ccl_square_125mhz,core_area_um2,2.82916e+06
ccl_square_125mhz,die_area_um2,3.03627e+06
ccl_square_125mhz,excepted_endpoints,778
ccl_square_125mhz,exceptions,17
ccl_square_125mhz,hold_slack_ns,0.09319
ccl_square_125mhz,max_delays_ns,68
ccl_square_125mhz,period_ns,8
ccl_square_125mhz,power_mw,15.9608
ccl_square_125mhz,setup_slack_ns,0.459069
ccl_square_125mhz,synth_cells,28171
ccl_square_125mhz,timed_endpoints,17806
ccl_square_125mhz,wire_length_um,2.32209e+06
ccl_store1024,bench_drain_cycles,17363
ccl_store1024,bench_frame_cycles,33863
ccl_store1024,cell_area_um2,455716
ccl_store1024,core_area_um2,2.96576e+06
ccl_store1024,die_area_um2,3.18202e+06
ccl_store1024,excepted_endpoints,1137
ccl_store1024,exceptions,19
ccl_store1024,hold_slack_ns,0.095489
ccl_store1024,max_delays_ns,70
ccl_store1024,multicycles,3
ccl_store1024,period_ns,10
ccl_store1024,power_mw,12.3841
ccl_store1024,setup_slack_ns,2.55176
ccl_store1024,synth_cells,27293
ccl_store1024,timed_endpoints,16442
ccl_store1024,wire_length_um,1.81219e+06
ccl_store1024_125mhz,bench_drain_cycles,17363
ccl_store1024_125mhz,bench_frame_cycles,33863
ccl_store1024_125mhz,cell_area_um2,455716
ccl_store1024_125mhz,core_area_um2,2.96576e+06
ccl_store1024_125mhz,die_area_um2,3.18202e+06
ccl_store1024_125mhz,excepted_endpoints,1137
ccl_store1024_125mhz,exceptions,19
ccl_store1024_125mhz,hold_slack_ns,0.095489
ccl_store1024_125mhz,max_delays_ns,68
ccl_store1024_125mhz,multicycles,3
ccl_store1024_125mhz,period_ns,8
ccl_store1024_125mhz,power_mw,15.4127
ccl_store1024_125mhz,setup_slack_ns,0.551761
ccl_store1024_125mhz,synth_cells,27293
ccl_store1024_125mhz,timed_endpoints,16442
ccl_store1024_125mhz,wire_length_um,1.81219e+06
ccl_irq_eco,bench_drain_cycles,17362
ccl_irq_eco,bench_frame_cycles,33862
ccl_irq_eco,cell_area_um2,481700
ccl_irq_eco,core_area_um2,3.22637e+06
ccl_irq_eco,die_area_um2,3.45178e+06
ccl_irq_eco,excepted_endpoints,779
ccl_irq_eco,exceptions,17
ccl_irq_eco,hold_slack_ns,0.091238
ccl_irq_eco,max_delays_ns,70
ccl_irq_eco,period_ns,10
ccl_irq_eco,power_mw,12.7009
ccl_irq_eco,setup_slack_ns,2.59833
ccl_irq_eco,synth_cells,28248
ccl_irq_eco,timed_endpoints,17813
ccl_irq_eco,wire_length_um,2.11082e+06
ccl_irq_eco_125mhz,bench_drain_cycles,17362
ccl_irq_eco_125mhz,bench_frame_cycles,33862
ccl_irq_eco_125mhz,cell_area_um2,481700
ccl_irq_eco_125mhz,core_area_um2,3.22637e+06
ccl_irq_eco_125mhz,die_area_um2,3.45178e+06
ccl_irq_eco_125mhz,excepted_endpoints,779
ccl_irq_eco_125mhz,exceptions,17
ccl_irq_eco_125mhz,hold_slack_ns,0.091238
ccl_irq_eco_125mhz,max_delays_ns,68
ccl_irq_eco_125mhz,period_ns,8
ccl_irq_eco_125mhz,power_mw,15.81
ccl_irq_eco_125mhz,setup_slack_ns,0.602896
ccl_irq_eco_125mhz,synth_cells,28248
ccl_irq_eco_125mhz,timed_endpoints,17813
ccl_irq_eco_125mhz,wire_length_um,2.11082e+06
ccl_revb_irq_eco,bench_drain_cycles,17362
ccl_revb_irq_eco,bench_frame_cycles,33862
ccl_revb_irq_eco,cell_area_um2,481700
ccl_revb_irq_eco,core_area_um2,3.22637e+06
ccl_revb_irq_eco,die_area_um2,3.45178e+06
ccl_revb_irq_eco,eco_cells_touched,45
ccl_revb_irq_eco,excepted_endpoints,779
ccl_revb_irq_eco,exceptions,17
ccl_revb_irq_eco,hold_slack_ns,0.092254
ccl_revb_irq_eco,max_delays_ns,70
ccl_revb_irq_eco,period_ns,10
ccl_revb_irq_eco,power_mw,12.7001
ccl_revb_irq_eco,setup_slack_ns,1.56633
ccl_revb_irq_eco,synth_cells,28248
ccl_revb_irq_eco,timed_endpoints,17813
ccl_revb_irq_eco,wire_length_um,2.11084e+06
ccl_revb_irq_eco_125mhz,bench_drain_cycles,17362
ccl_revb_irq_eco_125mhz,bench_frame_cycles,33862
ccl_revb_irq_eco_125mhz,cell_area_um2,481700
ccl_revb_irq_eco_125mhz,core_area_um2,3.22637e+06
ccl_revb_irq_eco_125mhz,die_area_um2,3.45178e+06
ccl_revb_irq_eco_125mhz,eco_cells_touched,45
ccl_revb_irq_eco_125mhz,excepted_endpoints,779
ccl_revb_irq_eco_125mhz,exceptions,17
ccl_revb_irq_eco_125mhz,hold_slack_ns,0.092254
ccl_revb_irq_eco_125mhz,max_delays_ns,68
ccl_revb_irq_eco_125mhz,period_ns,8
ccl_revb_irq_eco_125mhz,power_mw,15.809
ccl_revb_irq_eco_125mhz,setup_slack_ns,0.598328
ccl_revb_irq_eco_125mhz,synth_cells,28248
ccl_revb_irq_eco_125mhz,timed_endpoints,17813
ccl_revb_irq_eco_125mhz,wire_length_um,2.11084e+06
