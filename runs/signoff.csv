name,figure,value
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
