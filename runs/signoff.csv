name,figure,value
afd_slice,bench_decision_rate_pct,100
afd_slice,bench_latency_cycles,12
afd_slice,cell_area_um2,2040.28
afd_slice,core_area_um2,9972.72
afd_slice,die_area_um2,10721.5
afd_slice,excepted_endpoints,0
afd_slice,exceptions,4
afd_slice,hold_slack_ns,0.006427
afd_slice,period_ns,1.149
afd_slice,power_mw,93.942
afd_slice,setup_slack_ns,0.059523
afd_slice,synth_cells,10940
afd_slice,timed_endpoints,15282
afd_slice,wire_length_um,113219
