name,figure,value
tqm,aspect_ratio,6.13796
tqm,bench_accepted_msps,312.59
tqm,bench_turnaround_ns,999.4
tqm,cell_area_um2,7447.38
tqm,core_area_um2,20876.6
tqm,die_area_um2,20876.6
tqm,excepted_endpoints,616
tqm,exceptions,48
tqm,hold_slack_ns,0.003038
tqm,max_delays_ns,7.3928
tqm,period_ns,0.6776
tqm,power_mw,93.6882
tqm,setup_slack_ns,0.069671
tqm,synth_cells,36855
tqm,timed_endpoints,52490
tqm,wire_length_um,425748
