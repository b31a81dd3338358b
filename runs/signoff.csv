name,figure,value
cmu,bench_throughput_pct,97.01
cmu,cell_area_um2,15440.4
cmu,core_area_um2,50032
cmu,die_area_um2,51435.9
cmu,excepted_endpoints,228
cmu,exceptions,15
cmu,hold_slack_ns,-0.129967
cmu,max_delays_ns,15.943
cmu,period_ns,0.943
cmu,power_mw,93.7429
cmu,setup_slack_ns,-0.358913
cmu,synth_cells,86010
cmu,timed_endpoints,46136
cmu,wire_length_um,987948
