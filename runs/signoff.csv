name,figure,value
tqm,aspect_ratio,6.08796
tqm,bench_accepted_msps,312.59
tqm,bench_turnaround_ns,999.4
tqm,cell_area_um2,7428.96
tqm,core_area_um2,20706.5
tqm,die_area_um2,20706.5
tqm,excepted_endpoints,616
tqm,exceptions,48
tqm,hold_slack_ns,0.002634
tqm,max_delays_ns,7.3928
tqm,period_ns,0.6776
tqm,power_mw,93.5166
tqm,setup_slack_ns,0.033409
tqm,synth_cells,36926
tqm,timed_endpoints,52494
tqm,wire_length_um,507873
tqm_eco,aspect_ratio,5.88304
tqm_eco,bench_accepted_msps,312.59
tqm_eco,bench_turnaround_ns,999.4
tqm_eco,cell_area_um2,7788.94
tqm_eco,core_area_um2,21519.1
tqm_eco,die_area_um2,21519.1
tqm_eco,excepted_endpoints,616
tqm_eco,exceptions,48
tqm_eco,hold_slack_ns,0.003772
tqm_eco,max_delays_ns,7.3928
tqm_eco,period_ns,0.6776
tqm_eco,power_mw,102.181
tqm_eco,setup_slack_ns,0.029875
tqm_eco,synth_cells,42797
tqm_eco,timed_endpoints,51414
tqm_eco,wire_length_um,488287
