name,figure,value
cmu,bench_throughput_pct,97.01
cmu,cell_area_um2,15000.7
cmu,core_area_um2,50032
cmu,die_area_um2,51435.9
cmu,excepted_endpoints,228
cmu,exceptions,15
cmu,hold_slack_ns,0.002994
cmu,max_delays_ns,17.7415
cmu,period_ns,0.943
cmu,power_mw,95.7841
cmu,setup_slack_ns,0.000356
cmu,synth_cells,85642
cmu,timed_endpoints,46340
cmu,wire_length_um,1.05206e+06
