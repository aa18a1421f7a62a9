name,figure,value
fergana_t1,bench_decisions_per_cycle,5.9703
fergana_t1,bench_decisions_per_cycle_whole_run,5.6289
fergana_t1,bench_entries_per_cycle,5.9852
fergana_t1,bench_mixed3_decisions_per_cycle,2.9323
fergana_t1,bench_mixed3_decisions_per_tile_cycle,0.9774
fergana_t1,bench_mixed3_tiles,3
fergana_t1,bench_mixed3_window_cycles,39835
fergana_t1,bench_mixed5_decisions_per_cycle,4.2424
fergana_t1,bench_mixed5_decisions_per_tile_cycle,0.8485
fergana_t1,bench_mixed5_tiles,5
fergana_t1,bench_mixed5_window_cycles,43242
fergana_t1,bench_mixed6_decisions_per_cycle,5.7585
fergana_t1,bench_mixed6_decisions_per_tile_cycle,0.9598
fergana_t1,bench_mixed6_tiles,6
fergana_t1,bench_mixed6_window_cycles,48846
fergana_t1,bench_steady_from_ns,4906.4
fergana_t1,bench_steady_to_ns,117481
fergana_t1,bench_tiles,6
fergana_t1,bench_window_cycles,101328
fergana_t1,cell_area_um2,5908.5
fergana_t1,core_area_um2,104105
fergana_t1,decisions_per_tile_cycle,0.99505
fergana_t1,die_area_um2,104109
fergana_t1,excepted_endpoints,18140
fergana_t1,exceptions,8
fergana_t1,hold_slack_ns,0.010034
fergana_t1,max_delays_ns,11.111
fergana_t1,period_ns,1.111
fergana_t1,power_mw,203.886
fergana_t1,setup_slack_ns,0.086026
fergana_t1,synth_cells,28204
fergana_t1,timed_endpoints,37784
fergana_t1,wire_length_um,401568
fergana_t1_x8,bench_decisions_per_cycle,7.9492
fergana_t1_x8,bench_decisions_per_cycle_whole_run,7.2428
fergana_t1_x8,bench_entries_per_cycle,7.9689
fergana_t1_x8,bench_mixed3_decisions_per_cycle,2.9324
fergana_t1_x8,bench_mixed3_decisions_per_tile_cycle,0.9775
fergana_t1_x8,bench_mixed3_tiles,3
fergana_t1_x8,bench_mixed3_window_cycles,39889
fergana_t1_x8,bench_mixed5_decisions_per_cycle,4.1935
fergana_t1_x8,bench_mixed5_decisions_per_tile_cycle,0.8387
fergana_t1_x8,bench_mixed5_tiles,5
fergana_t1_x8,bench_mixed5_window_cycles,43906
fergana_t1_x8,bench_mixed6_decisions_per_cycle,7.2212
fergana_t1_x8,bench_mixed6_decisions_per_tile_cycle,0.9027
fergana_t1_x8,bench_mixed6_tiles,8
fergana_t1_x8,bench_mixed6_window_cycles,37764
fergana_t1_x8,bench_steady_from_ns,11804.6
fergana_t1_x8,bench_steady_to_ns,88615.8
fergana_t1_x8,bench_tiles,8
fergana_t1_x8,bench_window_cycles,69139
fergana_t1_x8,cell_area_um2,6000.68
fergana_t1_x8,core_area_um2,134089
fergana_t1_x8,decisions_per_tile_cycle,0.99365
fergana_t1_x8,die_area_um2,134097
fergana_t1_x8,excepted_endpoints,18684
fergana_t1_x8,exceptions,8
fergana_t1_x8,hold_slack_ns,0.010057
fergana_t1_x8,max_delays_ns,11.111
fergana_t1_x8,period_ns,1.111
fergana_t1_x8,power_mw,269.183
fergana_t1_x8,setup_slack_ns,0.080876
fergana_t1_x8,synth_cells,30236
fergana_t1_x8,timed_endpoints,39816
fergana_t1_x8,wire_length_um,435437
fergana_t1_x8_1g,bench_decisions_per_cycle,7.9493
fergana_t1_x8_1g,bench_decisions_per_cycle_whole_run,7.2428
fergana_t1_x8_1g,bench_entries_per_cycle,7.969
fergana_t1_x8_1g,bench_mixed3_decisions_per_cycle,2.8902
fergana_t1_x8_1g,bench_mixed3_decisions_per_tile_cycle,0.9634
fergana_t1_x8_1g,bench_mixed3_tiles,3
fergana_t1_x8_1g,bench_mixed3_window_cycles,40850
fergana_t1_x8_1g,bench_mixed5_decisions_per_cycle,4.1799
fergana_t1_x8_1g,bench_mixed5_decisions_per_tile_cycle,0.836
fergana_t1_x8_1g,bench_mixed5_tiles,5
fergana_t1_x8_1g,bench_mixed5_window_cycles,43440
fergana_t1_x8_1g,bench_mixed6_decisions_per_cycle,7.2121
fergana_t1_x8_1g,bench_mixed6_decisions_per_tile_cycle,0.9015
fergana_t1_x8_1g,bench_mixed6_tiles,8
fergana_t1_x8_1g,bench_mixed6_window_cycles,37772
fergana_t1_x8_1g,bench_steady_from_ns,10770.2
fergana_t1_x8_1g,bench_steady_to_ns,79907.2
fergana_t1_x8_1g,bench_tiles,8
fergana_t1_x8_1g,bench_window_cycles,69135
fergana_t1_x8_1g,cell_area_um2,6067
fergana_t1_x8_1g,core_area_um2,134089
fergana_t1_x8_1g,decisions_per_tile_cycle,0.993663
fergana_t1_x8_1g,die_area_um2,134097
fergana_t1_x8_1g,excepted_endpoints,18684
fergana_t1_x8_1g,exceptions,8
fergana_t1_x8_1g,hold_slack_ns,0.006341
fergana_t1_x8_1g,max_delays_ns,11
fergana_t1_x8_1g,period_ns,1
fergana_t1_x8_1g,power_mw,298.127
fergana_t1_x8_1g,setup_slack_ns,0.013257
fergana_t1_x8_1g,synth_cells,30770
fergana_t1_x8_1g,timed_endpoints,39816
fergana_t1_x8_1g,wire_length_um,484060
fergana_t1_x8_1g_area,bench_decisions_per_cycle,7.8076
fergana_t1_x8_1g_area,bench_decisions_per_cycle_whole_run,7.057
fergana_t1_x8_1g_area,bench_entries_per_cycle,7.827
fergana_t1_x8_1g_area,bench_mixed3_decisions_per_cycle,2.931
fergana_t1_x8_1g_area,bench_mixed3_decisions_per_tile_cycle,0.977
fergana_t1_x8_1g_area,bench_mixed3_tiles,3
fergana_t1_x8_1g_area,bench_mixed3_window_cycles,39854
fergana_t1_x8_1g_area,bench_mixed5_decisions_per_cycle,4.0567
fergana_t1_x8_1g_area,bench_mixed5_decisions_per_tile_cycle,0.8113
fergana_t1_x8_1g_area,bench_mixed5_tiles,5
fergana_t1_x8_1g_area,bench_mixed5_window_cycles,44008
fergana_t1_x8_1g_area,bench_mixed6_decisions_per_cycle,7.205
fergana_t1_x8_1g_area,bench_mixed6_decisions_per_tile_cycle,0.9006
fergana_t1_x8_1g_area,bench_mixed6_tiles,8
fergana_t1_x8_1g_area,bench_mixed6_window_cycles,37603
fergana_t1_x8_1g_area,bench_segmark_decisions_per_cycle,3.48
fergana_t1_x8_1g_area,bench_segmark_decisions_per_tile_cycle,0.435
fergana_t1_x8_1g_area,bench_segmark_tiles,8
fergana_t1_x8_1g_area,bench_segmark_window_cycles,16449
fergana_t1_x8_1g_area,bench_steady_from_ns,10870.2
fergana_t1_x8_1g_area,bench_steady_to_ns,78782.2
fergana_t1_x8_1g_area,bench_tiles,8
fergana_t1_x8_1g_area,bench_window_cycles,67910
fergana_t1_x8_1g_area,cell_area_um2,5367.67
fergana_t1_x8_1g_area,core_area_um2,134089
fergana_t1_x8_1g_area,decisions_per_tile_cycle,0.97595
fergana_t1_x8_1g_area,die_area_um2,134097
fergana_t1_x8_1g_area,excepted_endpoints,18800
fergana_t1_x8_1g_area,exceptions,8
fergana_t1_x8_1g_area,hold_slack_ns,0.006798
fergana_t1_x8_1g_area,max_delays_ns,11
fergana_t1_x8_1g_area,period_ns,1
fergana_t1_x8_1g_area,power_mw,194.984
fergana_t1_x8_1g_area,setup_slack_ns,0.016604
fergana_t1_x8_1g_area,synth_cells,30356
fergana_t1_x8_1g_area,timed_endpoints,40086
fergana_t1_x8_1g_area,wire_length_um,521117
fergana_t1_x8_1g_lp,bench_decisions_per_cycle,7.9493
fergana_t1_x8_1g_lp,bench_decisions_per_cycle_whole_run,7.2428
fergana_t1_x8_1g_lp,bench_entries_per_cycle,7.969
fergana_t1_x8_1g_lp,bench_mixed3_decisions_per_cycle,2.8902
fergana_t1_x8_1g_lp,bench_mixed3_decisions_per_tile_cycle,0.9634
fergana_t1_x8_1g_lp,bench_mixed3_tiles,3
fergana_t1_x8_1g_lp,bench_mixed3_window_cycles,40850
fergana_t1_x8_1g_lp,bench_mixed5_decisions_per_cycle,4.1799
fergana_t1_x8_1g_lp,bench_mixed5_decisions_per_tile_cycle,0.836
fergana_t1_x8_1g_lp,bench_mixed5_tiles,5
fergana_t1_x8_1g_lp,bench_mixed5_window_cycles,43440
fergana_t1_x8_1g_lp,bench_mixed6_decisions_per_cycle,7.2121
fergana_t1_x8_1g_lp,bench_mixed6_decisions_per_tile_cycle,0.9015
fergana_t1_x8_1g_lp,bench_mixed6_tiles,8
fergana_t1_x8_1g_lp,bench_mixed6_window_cycles,37772
fergana_t1_x8_1g_lp,bench_steady_from_ns,10770.2
fergana_t1_x8_1g_lp,bench_steady_to_ns,79907.2
fergana_t1_x8_1g_lp,bench_tiles,8
fergana_t1_x8_1g_lp,bench_window_cycles,69135
fergana_t1_x8_1g_lp,cell_area_um2,6175.33
fergana_t1_x8_1g_lp,core_area_um2,134089
fergana_t1_x8_1g_lp,decisions_per_tile_cycle,0.993663
fergana_t1_x8_1g_lp,die_area_um2,134097
fergana_t1_x8_1g_lp,excepted_endpoints,18684
fergana_t1_x8_1g_lp,exceptions,8
fergana_t1_x8_1g_lp,hold_slack_ns,0.005418
fergana_t1_x8_1g_lp,max_delays_ns,11
fergana_t1_x8_1g_lp,period_ns,1
fergana_t1_x8_1g_lp,power_mw,194.107
fergana_t1_x8_1g_lp,setup_slack_ns,0.036866
fergana_t1_x8_1g_lp,synth_cells,30874
fergana_t1_x8_1g_lp,timed_endpoints,39816
fergana_t1_x8_1g_lp,wire_length_um,497687
fergana_t1_x8_1g_repair,bench_decisions_per_cycle,7.8557
fergana_t1_x8_1g_repair,bench_decisions_per_cycle_whole_run,7.1978
fergana_t1_x8_1g_repair,bench_entries_per_cycle,7.8752
fergana_t1_x8_1g_repair,bench_mixed3_decisions_per_cycle,2.9325
fergana_t1_x8_1g_repair,bench_mixed3_decisions_per_tile_cycle,0.9775
fergana_t1_x8_1g_repair,bench_mixed3_tiles,3
fergana_t1_x8_1g_repair,bench_mixed3_window_cycles,39814
fergana_t1_x8_1g_repair,bench_mixed5_decisions_per_cycle,4.0828
fergana_t1_x8_1g_repair,bench_mixed5_decisions_per_tile_cycle,0.8166
fergana_t1_x8_1g_repair,bench_mixed5_tiles,5
fergana_t1_x8_1g_repair,bench_mixed5_window_cycles,43729
fergana_t1_x8_1g_repair,bench_mixed6_decisions_per_cycle,7.1195
fergana_t1_x8_1g_repair,bench_mixed6_decisions_per_tile_cycle,0.8899
fergana_t1_x8_1g_repair,bench_mixed6_tiles,8
fergana_t1_x8_1g_repair,bench_mixed6_window_cycles,38390
fergana_t1_x8_1g_repair,bench_segmark_decisions_per_cycle,3.6103
fergana_t1_x8_1g_repair,bench_segmark_decisions_per_tile_cycle,0.4513
fergana_t1_x8_1g_repair,bench_segmark_tiles,8
fergana_t1_x8_1g_repair,bench_segmark_window_cycles,15020
fergana_t1_x8_1g_repair,bench_steady_from_ns,10870.2
fergana_t1_x8_1g_repair,bench_steady_to_ns,78782.2
fergana_t1_x8_1g_repair,bench_tiles,8
fergana_t1_x8_1g_repair,bench_wavelet_draw1502_decisions_per_cycle,7.8416
fergana_t1_x8_1g_repair,bench_wavelet_draw1502_decisions_per_tile_cycle,0.9802
fergana_t1_x8_1g_repair,bench_wavelet_draw1502_tiles,8
fergana_t1_x8_1g_repair,bench_wavelet_draw1502_window_cycles,60001
fergana_t1_x8_1g_repair,bench_window_cycles,67910
fergana_t1_x8_1g_repair,cell_area_um2,5579.24
fergana_t1_x8_1g_repair,core_area_um2,134089
fergana_t1_x8_1g_repair,decisions_per_tile_cycle,0.981962
fergana_t1_x8_1g_repair,die_area_um2,134097
fergana_t1_x8_1g_repair,eco_cells_added_share,0.0856214
fergana_t1_x8_1g_repair,eco_cells_removed_share,0.0425921
fergana_t1_x8_1g_repair,eco_nets_rerouted_share,0.224811
fergana_t1_x8_1g_repair,excepted_endpoints,19394
fergana_t1_x8_1g_repair,exceptions,8
fergana_t1_x8_1g_repair,hold_slack_ns,0.004981
fergana_t1_x8_1g_repair,max_delays_ns,11
fergana_t1_x8_1g_repair,period_ns,1
fergana_t1_x8_1g_repair,power_mw,196.695
fergana_t1_x8_1g_repair,setup_slack_ns,0.012799
fergana_t1_x8_1g_repair,synth_cells,31144
fergana_t1_x8_1g_repair,timed_endpoints,41571
fergana_t1_x8_1g_repair,wire_length_um,559339
fergana_t1_x8_1g_segmark,bench_decisions_per_cycle,7.9493
fergana_t1_x8_1g_segmark,bench_decisions_per_cycle_whole_run,7.2428
fergana_t1_x8_1g_segmark,bench_entries_per_cycle,7.969
fergana_t1_x8_1g_segmark,bench_mixed3_decisions_per_cycle,2.8902
fergana_t1_x8_1g_segmark,bench_mixed3_decisions_per_tile_cycle,0.9634
fergana_t1_x8_1g_segmark,bench_mixed3_tiles,3
fergana_t1_x8_1g_segmark,bench_mixed3_window_cycles,40850
fergana_t1_x8_1g_segmark,bench_mixed5_decisions_per_cycle,4.1799
fergana_t1_x8_1g_segmark,bench_mixed5_decisions_per_tile_cycle,0.836
fergana_t1_x8_1g_segmark,bench_mixed5_tiles,5
fergana_t1_x8_1g_segmark,bench_mixed5_window_cycles,43440
fergana_t1_x8_1g_segmark,bench_mixed6_decisions_per_cycle,7.2121
fergana_t1_x8_1g_segmark,bench_mixed6_decisions_per_tile_cycle,0.9015
fergana_t1_x8_1g_segmark,bench_mixed6_tiles,8
fergana_t1_x8_1g_segmark,bench_mixed6_window_cycles,37772
fergana_t1_x8_1g_segmark,bench_segmark_decisions_per_cycle,3.4869
fergana_t1_x8_1g_segmark,bench_segmark_decisions_per_tile_cycle,0.4359
fergana_t1_x8_1g_segmark,bench_segmark_tiles,8
fergana_t1_x8_1g_segmark,bench_segmark_window_cycles,16441
fergana_t1_x8_1g_segmark,bench_steady_from_ns,10770.2
fergana_t1_x8_1g_segmark,bench_steady_to_ns,79907.2
fergana_t1_x8_1g_segmark,bench_tiles,8
fergana_t1_x8_1g_segmark,bench_window_cycles,69135
fergana_t1_x8_1g_segmark,cell_area_um2,6205.57
fergana_t1_x8_1g_segmark,core_area_um2,134089
fergana_t1_x8_1g_segmark,decisions_per_tile_cycle,0.993663
fergana_t1_x8_1g_segmark,die_area_um2,134097
fergana_t1_x8_1g_segmark,eco_cells_added_share,0.00872676
fergana_t1_x8_1g_segmark,eco_cells_removed_share,0.0014181
fergana_t1_x8_1g_segmark,eco_nets_rerouted_share,0.018796
fergana_t1_x8_1g_segmark,excepted_endpoints,18700
fergana_t1_x8_1g_segmark,exceptions,8
fergana_t1_x8_1g_segmark,hold_slack_ns,0.005418
fergana_t1_x8_1g_segmark,max_delays_ns,11
fergana_t1_x8_1g_segmark,period_ns,1
fergana_t1_x8_1g_segmark,power_mw,194.768
fergana_t1_x8_1g_segmark,setup_slack_ns,0.038175
fergana_t1_x8_1g_segmark,synth_cells,30752
fergana_t1_x8_1g_segmark,timed_endpoints,39836
fergana_t1_x8_1g_segmark,wire_length_um,505673
t1_tile,bench_decisions_per_cycle,0.9952
t1_tile,bench_tiles,1
t1_tile,bench_window_cycles,83781
t1_tile,cell_area_um2,4720.57
t1_tile,core_area_um2,12441.6
t1_tile,decisions_per_tile_cycle,0.9952
t1_tile,die_area_um2,12441.6
t1_tile,excepted_endpoints,0
t1_tile,exceptions,1
t1_tile,hold_slack_ns,0.00913
t1_tile,period_ns,1.111
t1_tile,power_mw,32.2524
t1_tile,setup_slack_ns,0.086007
t1_tile,synth_cells,27224
t1_tile,timed_endpoints,33165
t1_tile,wire_length_um,163948
t1_tile-x8,bench_decisions_per_cycle,0.9952
t1_tile-x8,bench_tiles,1
t1_tile-x8,bench_window_cycles,83781
t1_tile-x8,cell_area_um2,4701.89
t1_tile-x8,core_area_um2,12422.4
t1_tile-x8,decisions_per_tile_cycle,0.9952
t1_tile-x8,die_area_um2,12422.4
t1_tile-x8,excepted_endpoints,0
t1_tile-x8,exceptions,1
t1_tile-x8,hold_slack_ns,0.008183
t1_tile-x8,period_ns,1.111
t1_tile-x8,power_mw,32.2832
t1_tile-x8,setup_slack_ns,0.102132
t1_tile-x8,synth_cells,27224
t1_tile-x8,timed_endpoints,33165
t1_tile-x8,wire_length_um,162217
t1_tile_1g,bench_decisions_per_cycle,0.9952
t1_tile_1g,bench_tiles,1
t1_tile_1g,bench_window_cycles,83781
t1_tile_1g,cell_area_um2,4689.47
t1_tile_1g,core_area_um2,12422.4
t1_tile_1g,decisions_per_tile_cycle,0.9952
t1_tile_1g,die_area_um2,12422.4
t1_tile_1g,excepted_endpoints,0
t1_tile_1g,exceptions,1
t1_tile_1g,hold_slack_ns,0.009053
t1_tile_1g,period_ns,1
t1_tile_1g,power_mw,35.7681
t1_tile_1g,setup_slack_ns,0.069434
t1_tile_1g,synth_cells,26673
t1_tile_1g,timed_endpoints,33165
t1_tile_1g,wire_length_um,163198
t1_tile_1g_lp,bench_decisions_per_cycle,0.9952
t1_tile_1g_lp,bench_tiles,1
t1_tile_1g_lp,bench_window_cycles,83781
t1_tile_1g_lp,cell_area_um2,4750.73
t1_tile_1g_lp,core_area_um2,12422.4
t1_tile_1g_lp,decisions_per_tile_cycle,0.9952
t1_tile_1g_lp,die_area_um2,12422.4
t1_tile_1g_lp,excepted_endpoints,0
t1_tile_1g_lp,exceptions,1
t1_tile_1g_lp,hold_slack_ns,0.009951
t1_tile_1g_lp,period_ns,1
t1_tile_1g_lp,power_mw,22.8049
t1_tile_1g_lp,setup_slack_ns,0.047523
t1_tile_1g_lp,synth_cells,27982
t1_tile_1g_lp,timed_endpoints,33175
t1_tile_1g_lp,wire_length_um,165618
t1_tile_1g_repair,bench_decisions_per_cycle,0.9952
t1_tile_1g_repair,bench_tiles,1
t1_tile_1g_repair,bench_window_cycles,83781
t1_tile_1g_repair,cell_area_um2,4931.7
t1_tile_1g_repair,core_area_um2,12422.4
t1_tile_1g_repair,decisions_per_tile_cycle,0.9952
t1_tile_1g_repair,die_area_um2,12422.4
t1_tile_1g_repair,eco_cells_added_share,0.0544822
t1_tile_1g_repair,eco_cells_removed_share,0.0169507
t1_tile_1g_repair,eco_nets_rerouted_share,0.111873
t1_tile_1g_repair,excepted_endpoints,0
t1_tile_1g_repair,exceptions,1
t1_tile_1g_repair,hold_slack_ns,0.00991
t1_tile_1g_repair,period_ns,1
t1_tile_1g_repair,power_mw,23.0479
t1_tile_1g_repair,setup_slack_ns,0.038398
t1_tile_1g_repair,synth_cells,27577
t1_tile_1g_repair,timed_endpoints,33530
t1_tile_1g_repair,wire_length_um,180574
t1_tile_1g_segmark,bench_decisions_per_cycle,0.9952
t1_tile_1g_segmark,bench_tiles,1
t1_tile_1g_segmark,bench_window_cycles,83781
t1_tile_1g_segmark,cell_area_um2,4800.29
t1_tile_1g_segmark,core_area_um2,12422.4
t1_tile_1g_segmark,decisions_per_tile_cycle,0.9952
t1_tile_1g_segmark,die_area_um2,12422.4
t1_tile_1g_segmark,eco_cells_added_share,0.000809944
t1_tile_1g_segmark,eco_cells_removed_share,0.00018691
t1_tile_1g_segmark,eco_nets_rerouted_share,0.00170706
t1_tile_1g_segmark,excepted_endpoints,0
t1_tile_1g_segmark,exceptions,1
t1_tile_1g_segmark,hold_slack_ns,0.009909
t1_tile_1g_segmark,period_ns,1
t1_tile_1g_segmark,power_mw,22.8972
t1_tile_1g_segmark,setup_slack_ns,0.027508
t1_tile_1g_segmark,synth_cells,27985
t1_tile_1g_segmark,timed_endpoints,33225
t1_tile_1g_segmark,wire_length_um,169909
