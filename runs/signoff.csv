name,figure,value
fec,bench_first_iteration_cycles,40048
fec,bench_frame_cycles,119936
fec,bench_intake_cycles,32384
fec,bench_intake_shots,32384
fec,bench_iteration_cycles,39838
fec,bench_readout_cycles,7744
fec,cell_area_um2,26211.5
fec,core_area_um2,357876
fec,die_area_um2,363136
fec,excepted_endpoints,1054
fec,exceptions,16
fec,hold_slack_ns,0.010458
fec,intake_rate,1
fec,max_delays_ns,0.7407
fec,multicycles,13
fec,period_ns,0.7407
fec,power_mw,674.248
fec,setup_slack_ns,0.023989
fec,synth_cells,91479
fec,timed_endpoints,135306
fec,wire_length_um,2.93186e+06
fec_eco,bench_first_iteration_cycles,40048
fec_eco,bench_frame_cycles,119936
fec_eco,bench_intake_cycles,32384
fec_eco,bench_intake_shots,32384
fec_eco,bench_iteration_cycles,39838
fec_eco,bench_readout_cycles,7744
fec_eco,cell_area_um2,26217.7
fec_eco,core_area_um2,357876
fec_eco,die_area_um2,363136
fec_eco,eco_cells_added_or_moved,64
fec_eco,eco_cells_removed,0
fec_eco,eco_cells_resized,13
fec_eco,excepted_endpoints,1054
fec_eco,exceptions,16
fec_eco,hold_slack_ns,0.010135
fec_eco,intake_rate,1
fec_eco,max_delays_ns,0.7407
fec_eco,multicycles,13
fec_eco,period_ns,0.7407
fec_eco,power_mw,674.251
fec_eco,setup_slack_ns,0.023989
fec_eco,synth_cells,92285
fec_eco,timed_endpoints,135310
fec_eco,wire_length_um,2.93212e+06
tile_engine,bench_first_iteration_cycles,40048
tile_engine,bench_frame_cycles,119936
tile_engine,bench_intake_cycles,32384
tile_engine,bench_intake_shots,32384
tile_engine,bench_iteration_cycles,39838
tile_engine,bench_readout_cycles,7744
tile_engine,cell_area_um2,6140.06
tile_engine,core_area_um2,27842.3
tile_engine,die_area_um2,28569.9
tile_engine,excepted_endpoints,0
tile_engine,exceptions,2
tile_engine,hold_slack_ns,0.007031
tile_engine,period_ns,0.7407
tile_engine,power_mw,81.2904
tile_engine,setup_slack_ns,0.014917
tile_engine,synth_cells,34661
tile_engine,timed_endpoints,31980
tile_engine,wire_length_um,283396
