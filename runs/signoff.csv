name,figure,value
tqm,aspect_ratio,6.14259
tqm,bench_accepted_msps,312.59
tqm,bench_turnaround_ns,999.4
tqm,cell_area_um2,7467.16
tqm,core_area_um2,20892.3
tqm,die_area_um2,20892.3
tqm,excepted_endpoints,616
tqm,exceptions,48
tqm,hold_slack_ns,0.002823
tqm,max_delays_ns,7.3928
tqm,period_ns,0.6776
tqm,power_mw,93.5058
tqm,setup_slack_ns,0.033054
tqm,synth_cells,36940
tqm,timed_endpoints,52488
tqm,wire_length_um,427333
