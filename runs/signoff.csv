name,figure,value
tnr,bench_block_cycles,64
tnr,cell_area_um2,5845.75
tnr,core_area_um2,20388.4
tnr,die_area_um2,21666.1
tnr,excepted_endpoints,408
tnr,exceptions,12
tnr,hold_slack_ns,0.004876
tnr,max_delays_ns,0.889
tnr,period_ns,0.889
tnr,power_mw,83.0824
tnr,setup_slack_ns,0.047319
tnr,synth_cells,30502
tnr,timed_endpoints,35784
tnr,wire_length_um,228042
tnr_eco1,bench_block_cycles,64
tnr_eco1,cell_area_um2,5846.77
tnr_eco1,core_area_um2,20388.4
tnr_eco1,die_area_um2,21666.1
tnr_eco1,excepted_endpoints,412
tnr_eco1,exceptions,12
tnr_eco1,hold_slack_ns,0.004479
tnr_eco1,max_delays_ns,0.889
tnr_eco1,period_ns,0.889
tnr_eco1,power_mw,83.0706
tnr_eco1,setup_slack_ns,0.047319
tnr_eco1,synth_cells,30509
tnr_eco1,timed_endpoints,35792
tnr_eco1,wire_length_um,228183
tnr_eco2,bench_block_cycles,64
tnr_eco2,cell_area_um2,5841.07
tnr_eco2,core_area_um2,20388.4
tnr_eco2,die_area_um2,21666.1
tnr_eco2,excepted_endpoints,412
tnr_eco2,exceptions,12
tnr_eco2,hold_slack_ns,0.004479
tnr_eco2,max_delays_ns,0.889
tnr_eco2,period_ns,0.889
tnr_eco2,power_mw,83.0005
tnr_eco2,setup_slack_ns,0.047931
tnr_eco2,synth_cells,30509
tnr_eco2,timed_endpoints,35792
tnr_eco2,wire_length_um,228183
tnr_eco3,bench_block_cycles,64
tnr_eco3,cell_area_um2,5841.64
tnr_eco3,core_area_um2,20388.4
tnr_eco3,die_area_um2,21666.1
tnr_eco3,excepted_endpoints,412
tnr_eco3,exceptions,12
tnr_eco3,hold_slack_ns,0.004478
tnr_eco3,max_delays_ns,0.889
tnr_eco3,period_ns,0.889
tnr_eco3,power_mw,83.0006
tnr_eco3,setup_slack_ns,0.047931
tnr_eco3,synth_cells,30725
tnr_eco3,timed_endpoints,35792
tnr_eco3,wire_length_um,228197
