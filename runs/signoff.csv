name,figure,value
tnr,bench_block_cycles,112
tnr,cell_area_um2,5345.89
tnr,core_area_um2,19237.3
tnr,die_area_um2,20479.3
tnr,excepted_endpoints,376
tnr,exceptions,12
tnr,hold_slack_ns,0.004815
tnr,max_delays_ns,0.889
tnr,period_ns,0.889
tnr,power_mw,80.011
tnr,setup_slack_ns,0.068008
tnr,synth_cells,26767
tnr,timed_endpoints,33318
tnr,wire_length_um,190108
