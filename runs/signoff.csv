name,figure,value
tqm,aspect_ratio,5.88393
tqm,bench_accepted_msps,312.52
tqm,bench_turnaround_ns,1000.7
tqm,cell_area_um2,7799.8
tqm,core_area_um2,21522.4
tqm,die_area_um2,21522.4
tqm,excepted_endpoints,616
tqm,exceptions,48
tqm,hold_slack_ns,0.000369
tqm,max_delays_ns,7.3928
tqm,period_ns,0.6776
tqm,power_mw,102.336
tqm,setup_slack_ns,0.018837
tqm,synth_cells,42392
tqm,timed_endpoints,51110
tqm,wire_length_um,486265
