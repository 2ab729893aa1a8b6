name,figure,value
ptw_slice,bench_pde_hit_cycles,4
ptw_slice,cell_area_um2,2727.28
ptw_slice,core_area_um2,8895.9
ptw_slice,die_area_um2,9394.65
ptw_slice,excepted_endpoints,0
ptw_slice,exceptions,2
ptw_slice,hold_slack_ns,0.006717
ptw_slice,period_ns,1.176
ptw_slice,power_mw,25.5226
ptw_slice,setup_slack_ns,0.059743
ptw_slice,synth_cells,12565
ptw_slice,timed_endpoints,17008
ptw_slice,wire_length_um,125542
