name,figure,value
ofe,bench_mpixel_per_s,54.78
ofe,bench_steady_end_ns,77031.5
ofe,bench_steady_start_ns,20951.5
ofe,cell_area_um2,15029.9
ofe,core_area_um2,44602.6
ofe,die_area_um2,46485.1
ofe,excepted_endpoints,2194
ofe,exceptions,18
ofe,hold_slack_ns,0.01404
ofe,max_delays_ns,1
ofe,period_ns,1
ofe,power_mw,91.4762
ofe,setup_slack_ns,0.008971
ofe,synth_cells,94739
ofe,timed_endpoints,46804
ofe,wire_length_um,599643
