name,figure,value
korat_ptw,bench_walks_per_100_cycles,200
korat_ptw,cell_area_um2,8121.72
korat_ptw,core_area_um2,57794.5
korat_ptw,die_area_um2,58846.9
korat_ptw,excepted_endpoints,344
korat_ptw,exceptions,14
korat_ptw,hold_slack_ns,0.001605
korat_ptw,max_delays_ns,11.176
korat_ptw,period_ns,1.176
korat_ptw,power_mw,129.543
korat_ptw,setup_slack_ns,0.087348
korat_ptw,synth_cells,38106
korat_ptw,timed_endpoints,43988
korat_ptw,wire_length_um,469065
korat_ptw_1ghz,bench_walks_per_100_cycles,200
korat_ptw_1ghz,cell_area_um2,7583.38
korat_ptw_1ghz,core_area_um2,56032
korat_ptw_1ghz,die_area_um2,57068.2
korat_ptw_1ghz,excepted_endpoints,344
korat_ptw_1ghz,exceptions,14
korat_ptw_1ghz,hold_slack_ns,0.005142
korat_ptw_1ghz,max_delays_ns,11
korat_ptw_1ghz,period_ns,1
korat_ptw_1ghz,power_mw,151.95
korat_ptw_1ghz,setup_slack_ns,0.042016
korat_ptw_1ghz,synth_cells,37951
korat_ptw_1ghz,timed_endpoints,43924
korat_ptw_1ghz,wire_length_um,446730
korat_ptw_1ghz_a1,bench_walks_per_100_cycles,200
korat_ptw_1ghz_a1,cell_area_um2,7583.38
korat_ptw_1ghz_a1,core_area_um2,56032
korat_ptw_1ghz_a1,die_area_um2,57068.2
korat_ptw_1ghz_a1,excepted_endpoints,348
korat_ptw_1ghz_a1,exceptions,14
korat_ptw_1ghz_a1,hold_slack_ns,0.005351
korat_ptw_1ghz_a1,max_delays_ns,11
korat_ptw_1ghz_a1,period_ns,1
korat_ptw_1ghz_a1,power_mw,151.952
korat_ptw_1ghz_a1,setup_slack_ns,0.04292
korat_ptw_1ghz_a1,synth_cells,37890
korat_ptw_1ghz_a1,timed_endpoints,43928
korat_ptw_1ghz_a1,wire_length_um,447371
korat_ptw_a1,bench_walks_per_100_cycles,200
korat_ptw_a1,cell_area_um2,8121.72
korat_ptw_a1,core_area_um2,57794.5
korat_ptw_a1,die_area_um2,58846.9
korat_ptw_a1,excepted_endpoints,348
korat_ptw_a1,exceptions,14
korat_ptw_a1,hold_slack_ns,0.001636
korat_ptw_a1,max_delays_ns,11.176
korat_ptw_a1,period_ns,1.176
korat_ptw_a1,power_mw,129.544
korat_ptw_a1,setup_slack_ns,0.089115
korat_ptw_a1,synth_cells,38125
korat_ptw_a1,timed_endpoints,43992
korat_ptw_a1,wire_length_um,469801
korat_ptw_b0,bench_walks_per_100_cycles,200
korat_ptw_b0,cell_area_um2,7600.48
korat_ptw_b0,core_area_um2,16387.1
korat_ptw_b0,die_area_um2,56912.1
korat_ptw_b0,excepted_endpoints,344
korat_ptw_b0,exceptions,14
korat_ptw_b0,hold_slack_ns,0.006319
korat_ptw_b0,max_delays_ns,11.176
korat_ptw_b0,period_ns,1.176
korat_ptw_b0,power_mw,126.016
korat_ptw_b0,setup_slack_ns,0.136522
korat_ptw_b0,synth_cells,37342
korat_ptw_b0,timed_endpoints,43986
korat_ptw_b0,wire_length_um,455175
korat_ptw_b1,bench_walks_per_100_cycles,200
korat_ptw_b1,cell_area_um2,7600.48
korat_ptw_b1,core_area_um2,16387.1
korat_ptw_b1,die_area_um2,56912.1
korat_ptw_b1,excepted_endpoints,348
korat_ptw_b1,exceptions,14
korat_ptw_b1,hold_slack_ns,0.006716
korat_ptw_b1,max_delays_ns,11.176
korat_ptw_b1,period_ns,1.176
korat_ptw_b1,power_mw,126.017
korat_ptw_b1,setup_slack_ns,0.136515
korat_ptw_b1,synth_cells,37413
korat_ptw_b1,timed_endpoints,43990
korat_ptw_b1,wire_length_um,455685
korat_ptw_c0,bench_walks_per_100_cycles,200
korat_ptw_c0,cell_area_um2,7716.32
korat_ptw_c0,core_area_um2,17745.7
korat_ptw_c0,die_area_um2,53298
korat_ptw_c0,excepted_endpoints,344
korat_ptw_c0,exceptions,14
korat_ptw_c0,hold_slack_ns,0.001359
korat_ptw_c0,max_delays_ns,11.176
korat_ptw_c0,period_ns,1.176
korat_ptw_c0,power_mw,78.6266
korat_ptw_c0,setup_slack_ns,0.154576
korat_ptw_c0,synth_cells,37688
korat_ptw_c0,timed_endpoints,44076
korat_ptw_c0,wire_length_um,472884
korat_ptw_c1,bench_walks_per_100_cycles,200
korat_ptw_c1,cell_area_um2,7716.32
korat_ptw_c1,core_area_um2,17745.7
korat_ptw_c1,die_area_um2,53298
korat_ptw_c1,excepted_endpoints,348
korat_ptw_c1,exceptions,14
korat_ptw_c1,hold_slack_ns,0.000844
korat_ptw_c1,max_delays_ns,11.176
korat_ptw_c1,period_ns,1.176
korat_ptw_c1,power_mw,78.6278
korat_ptw_c1,setup_slack_ns,0.155062
korat_ptw_c1,synth_cells,37498
korat_ptw_c1,timed_endpoints,44080
korat_ptw_c1,wire_length_um,473375
ptw_slice,bench_pde_hit_cycles,4
ptw_slice,cell_area_um2,2729.17
ptw_slice,core_area_um2,8850.41
ptw_slice,die_area_um2,9360.01
ptw_slice,excepted_endpoints,0
ptw_slice,exceptions,2
ptw_slice,hold_slack_ns,0.007828
ptw_slice,period_ns,1.176
ptw_slice,power_mw,25.5236
ptw_slice,setup_slack_ns,0.052656
ptw_slice,synth_cells,12565
ptw_slice,timed_endpoints,17008
ptw_slice,wire_length_um,128736
ptw_slice_1ghz,bench_pde_hit_cycles,4
ptw_slice_1ghz,cell_area_um2,2621.18
ptw_slice_1ghz,core_area_um2,8533.08
ptw_slice_1ghz,die_area_um2,9033.23
ptw_slice_1ghz,excepted_endpoints,0
ptw_slice_1ghz,exceptions,2
ptw_slice_1ghz,hold_slack_ns,0.009081
ptw_slice_1ghz,period_ns,1
ptw_slice_1ghz,power_mw,29.9464
ptw_slice_1ghz,setup_slack_ns,0.033038
ptw_slice_1ghz,synth_cells,12678
ptw_slice_1ghz,timed_endpoints,17008
ptw_slice_1ghz,wire_length_um,165826
ptw_slice_1ghz_a1,bench_pde_hit_cycles,4
ptw_slice_1ghz_a1,cell_area_um2,2621.18
ptw_slice_1ghz_a1,core_area_um2,8533.08
ptw_slice_1ghz_a1,die_area_um2,9033.23
ptw_slice_1ghz_a1,excepted_endpoints,0
ptw_slice_1ghz_a1,exceptions,2
ptw_slice_1ghz_a1,hold_slack_ns,0.009073
ptw_slice_1ghz_a1,period_ns,1
ptw_slice_1ghz_a1,power_mw,29.9467
ptw_slice_1ghz_a1,setup_slack_ns,0.032418
ptw_slice_1ghz_a1,synth_cells,12771
ptw_slice_1ghz_a1,timed_endpoints,17008
ptw_slice_1ghz_a1,wire_length_um,165893
ptw_slice_a1,bench_pde_hit_cycles,4
ptw_slice_a1,cell_area_um2,2729.17
ptw_slice_a1,core_area_um2,8850.41
ptw_slice_a1,die_area_um2,9360.01
ptw_slice_a1,excepted_endpoints,0
ptw_slice_a1,exceptions,2
ptw_slice_a1,hold_slack_ns,0.007828
ptw_slice_a1,period_ns,1.176
ptw_slice_a1,power_mw,25.5238
ptw_slice_a1,setup_slack_ns,0.052683
ptw_slice_a1,synth_cells,12768
ptw_slice_a1,timed_endpoints,17008
ptw_slice_a1,wire_length_um,128835
ptw_slice_b0,bench_pde_hit_cycles,4
ptw_slice_b0,cell_area_um2,2606.01
ptw_slice_b0,core_area_um2,8535.37
ptw_slice_b0,die_area_um2,9042.63
ptw_slice_b0,excepted_endpoints,0
ptw_slice_b0,exceptions,2
ptw_slice_b0,hold_slack_ns,0.011239
ptw_slice_b0,period_ns,1.176
ptw_slice_b0,power_mw,25.0318
ptw_slice_b0,setup_slack_ns,0.059964
ptw_slice_b0,synth_cells,12735
ptw_slice_b0,timed_endpoints,17018
ptw_slice_b0,wire_length_um,171170
ptw_slice_b1,bench_pde_hit_cycles,4
ptw_slice_b1,cell_area_um2,2606.01
ptw_slice_b1,core_area_um2,8535.37
ptw_slice_b1,die_area_um2,9042.63
ptw_slice_b1,excepted_endpoints,0
ptw_slice_b1,exceptions,2
ptw_slice_b1,hold_slack_ns,0.011239
ptw_slice_b1,period_ns,1.176
ptw_slice_b1,power_mw,25.0321
ptw_slice_b1,setup_slack_ns,0.058558
ptw_slice_b1,synth_cells,12740
ptw_slice_b1,timed_endpoints,17018
ptw_slice_b1,wire_length_um,171281
ptw_slice_c0,bench_pde_hit_cycles,4
ptw_slice_c0,cell_area_um2,2610.61
ptw_slice_c0,core_area_um2,7697.6
ptw_slice_c0,die_area_um2,8165.21
ptw_slice_c0,excepted_endpoints,0
ptw_slice_c0,exceptions,2
ptw_slice_c0,hold_slack_ns,0.012164
ptw_slice_c0,period_ns,1.176
ptw_slice_c0,power_mw,13.4934
ptw_slice_c0,setup_slack_ns,0.075963
ptw_slice_c0,synth_cells,12690
ptw_slice_c0,timed_endpoints,17126
ptw_slice_c0,wire_length_um,137145
ptw_slice_c1,bench_pde_hit_cycles,4
ptw_slice_c1,cell_area_um2,2610.61
ptw_slice_c1,core_area_um2,7697.6
ptw_slice_c1,die_area_um2,8165.21
ptw_slice_c1,excepted_endpoints,0
ptw_slice_c1,exceptions,2
ptw_slice_c1,hold_slack_ns,0.012164
ptw_slice_c1,period_ns,1.176
ptw_slice_c1,power_mw,13.4936
ptw_slice_c1,setup_slack_ns,0.07667
ptw_slice_c1,synth_cells,12768
ptw_slice_c1,timed_endpoints,17126
ptw_slice_c1,wire_length_um,137224
