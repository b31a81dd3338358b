name,figure,value
cmu,bench_throughput_pct,97.01
cmu,cell_area_um2,15006.1
cmu,core_area_um2,50032
cmu,die_area_um2,51435.9
cmu,excepted_endpoints,229
cmu,exceptions,16
cmu,hold_slack_ns,0.003204
cmu,max_delays_ns,20.446
cmu,period_ns,0.943
cmu,power_mw,95.97
cmu,setup_slack_ns,0.002839
cmu,synth_cells,85642
cmu,timed_endpoints,46340
cmu,wire_length_um,1.0468e+06
