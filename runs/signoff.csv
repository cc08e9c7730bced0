name,figure,value
bvh_refit,bench_cycles_per_triangle,1.433
bvh_refit,bench_gather_hit_pct,85.03
bvh_refit,cell_area_um2,9362.58
bvh_refit,core_area_um2,83641.6
bvh_refit,die_area_um2,190759
bvh_refit,excepted_endpoints,24
bvh_refit,exceptions,6
bvh_refit,hold_slack_ns,0.0077
bvh_refit,max_delays_ns,1
bvh_refit,period_ns,1
bvh_refit,power_mw,252.486
bvh_refit,setup_slack_ns,0.03814
bvh_refit,synth_cells,25909
bvh_refit,timed_endpoints,51098
bvh_refit,wire_length_um,1.83731e+06
bvh_refit_8533,bench_cycles_per_triangle,1.433
bvh_refit_8533,bench_gather_hit_pct,85.03
bvh_refit_8533,cell_area_um2,10870.5
bvh_refit_8533,core_area_um2,83641.6
bvh_refit_8533,die_area_um2,190759
bvh_refit_8533,excepted_endpoints,24
bvh_refit_8533,exceptions,6
bvh_refit_8533,hold_slack_ns,0.010061
bvh_refit_8533,max_delays_ns,0.9375
bvh_refit_8533,period_ns,0.9375
bvh_refit_8533,power_mw,264.753
bvh_refit_8533,setup_slack_ns,0.061781
bvh_refit_8533,synth_cells,26601
bvh_refit_8533,timed_endpoints,51098
bvh_refit_8533,wire_length_um,1.83379e+06
bvh_refit_8533b,bench_cycles_per_triangle,1.433
bvh_refit_8533b,bench_gather_hit_pct,85.03
bvh_refit_8533b,cell_area_um2,12434.1
bvh_refit_8533b,core_area_um2,83641.6
bvh_refit_8533b,die_area_um2,190759
bvh_refit_8533b,excepted_endpoints,24
bvh_refit_8533b,exceptions,6
bvh_refit_8533b,hold_slack_ns,0.010067
bvh_refit_8533b,max_delays_ns,0.9375
bvh_refit_8533b,period_ns,0.9375
bvh_refit_8533b,power_mw,270.232
bvh_refit_8533b,setup_slack_ns,0.026969
bvh_refit_8533b,synth_cells,26601
bvh_refit_8533b,timed_endpoints,53198
bvh_refit_8533b,wire_length_um,1.88739e+06
bvh_refit_8533b_metal,bench_cycles_per_triangle,1.433
bvh_refit_8533b_metal,bench_gather_hit_pct,85.03
bvh_refit_8533b_metal,cell_area_um2,12434.1
bvh_refit_8533b_metal,core_area_um2,83641.6
bvh_refit_8533b_metal,die_area_um2,190759
bvh_refit_8533b_metal,excepted_endpoints,24
bvh_refit_8533b_metal,exceptions,6
bvh_refit_8533b_metal,hold_slack_ns,0.010067
bvh_refit_8533b_metal,max_delays_ns,0.9375
bvh_refit_8533b_metal,metal_cells_changed,0
bvh_refit_8533b_metal,period_ns,0.9375
bvh_refit_8533b_metal,power_mw,270.232
bvh_refit_8533b_metal,setup_slack_ns,0.026969
bvh_refit_8533b_metal,synth_cells,26607
bvh_refit_8533b_metal,timed_endpoints,53198
bvh_refit_8533b_metal,wire_length_um,1.88743e+06
bvh_refit_eco,bench_cycles_per_triangle,1.433
bvh_refit_eco,bench_gather_hit_pct,85.03
bvh_refit_eco,cell_area_um2,9401.33
bvh_refit_eco,core_area_um2,83641.6
bvh_refit_eco,die_area_um2,190759
bvh_refit_eco,eco_touched_pct,0.887698
bvh_refit_eco,excepted_endpoints,24
bvh_refit_eco,exceptions,6
bvh_refit_eco,hold_slack_ns,0.005158
bvh_refit_eco,max_delays_ns,1
bvh_refit_eco,period_ns,1
bvh_refit_eco,power_mw,252.504
bvh_refit_eco,setup_slack_ns,0.041069
bvh_refit_eco,synth_cells,25909
bvh_refit_eco,timed_endpoints,51098
bvh_refit_eco,wire_length_um,1.83759e+06
refit_slice,bench_cycles_per_triangle,3.422
refit_slice,bench_gather_hit_pct,85.03
refit_slice,cell_area_um2,6054.68
refit_slice,core_area_um2,15959.3
refit_slice,die_area_um2,16542.2
refit_slice,excepted_endpoints,4
refit_slice,exceptions,5
refit_slice,hold_slack_ns,0.011192
refit_slice,max_delays_ns,0.5
refit_slice,period_ns,1
refit_slice,power_mw,40.6006
refit_slice,setup_slack_ns,0.053948
refit_slice,synth_cells,23803
refit_slice,timed_endpoints,45640
refit_slice,wire_length_um,270537
refit_slice_8533,bench_cycles_per_triangle,3.422
refit_slice_8533,bench_gather_hit_pct,85.03
refit_slice_8533,cell_area_um2,6471.57
refit_slice_8533,core_area_um2,15959.3
refit_slice_8533,die_area_um2,16542.2
refit_slice_8533,excepted_endpoints,4
refit_slice_8533,exceptions,5
refit_slice_8533,hold_slack_ns,0.009407
refit_slice_8533,max_delays_ns,0.5
refit_slice_8533,period_ns,0.9375
refit_slice_8533,power_mw,42.3803
refit_slice_8533,setup_slack_ns,0.0294
refit_slice_8533,synth_cells,24015
refit_slice_8533,timed_endpoints,45640
refit_slice_8533,wire_length_um,262684
refit_slice_8533b,bench_cycles_per_triangle,3.422
refit_slice_8533b,bench_gather_hit_pct,85.03
refit_slice_8533b,cell_area_um2,6715.45
refit_slice_8533b,core_area_um2,15959.3
refit_slice_8533b,die_area_um2,16542.2
refit_slice_8533b,excepted_endpoints,4
refit_slice_8533b,exceptions,5
refit_slice_8533b,hold_slack_ns,0.008428
refit_slice_8533b,max_delays_ns,0.5
refit_slice_8533b,period_ns,0.9375
refit_slice_8533b,power_mw,42.7129
refit_slice_8533b,setup_slack_ns,0.031101
refit_slice_8533b,synth_cells,24015
refit_slice_8533b,timed_endpoints,45932
refit_slice_8533b,wire_length_um,269168
refit_slice_eco,bench_cycles_per_triangle,3.422
refit_slice_eco,bench_gather_hit_pct,85.03
refit_slice_eco,cell_area_um2,6063.97
refit_slice_eco,core_area_um2,15959.3
refit_slice_eco,die_area_um2,16542.2
refit_slice_eco,eco_touched_pct,0.441344
refit_slice_eco,excepted_endpoints,4
refit_slice_eco,exceptions,5
refit_slice_eco,hold_slack_ns,0.006191
refit_slice_eco,max_delays_ns,0.5
refit_slice_eco,period_ns,1
refit_slice_eco,power_mw,40.6029
refit_slice_eco,setup_slack_ns,0.053895
refit_slice_eco,synth_cells,23803
refit_slice_eco,timed_endpoints,45640
refit_slice_eco,wire_length_um,270652
