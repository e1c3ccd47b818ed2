name,figure,value
tqm,aspect_ratio,5.88304
tqm,bench_accepted_msps,312.52
tqm,bench_turnaround_ns,1000.7
tqm,cell_area_um2,7799.29
tqm,core_area_um2,21519.1
tqm,die_area_um2,21519.1
tqm,excepted_endpoints,616
tqm,exceptions,48
tqm,hold_slack_ns,0.003705
tqm,max_delays_ns,7.3928
tqm,period_ns,0.6776
tqm,power_mw,102.254
tqm,setup_slack_ns,0.066642
tqm,synth_cells,42351
tqm,timed_endpoints,51114
tqm,wire_length_um,490060
