name,figure,value
afd_slice,bench_decision_rate_pct,100
afd_slice,bench_latency_cycles,12
afd_slice,cell_area_um2,2096.6
afd_slice,core_area_um2,9972.72
afd_slice,die_area_um2,10721.5
afd_slice,excepted_endpoints,0
afd_slice,exceptions,4
afd_slice,hold_slack_ns,0.01343
afd_slice,period_ns,1.149
afd_slice,power_mw,93.9656
afd_slice,setup_slack_ns,0.059386
afd_slice,synth_cells,10940
afd_slice,timed_endpoints,15282
afd_slice,wire_length_um,113664
afd_slice_950,bench_decision_rate_pct,100
afd_slice_950,bench_latency_cycles,12
afd_slice_950,cell_area_um2,2096.6
afd_slice_950,core_area_um2,9972.72
afd_slice_950,die_area_um2,10721.5
afd_slice_950,eco_changed_cells,0
afd_slice_950,excepted_endpoints,0
afd_slice_950,exceptions,4
afd_slice_950,hold_slack_ns,0.01343
afd_slice_950,period_ns,1.052
afd_slice_950,power_mw,99.9061
afd_slice_950,setup_slack_ns,0.004609
afd_slice_950,synth_cells,10940
afd_slice_950,timed_endpoints,15282
afd_slice_950,wire_length_um,113664
afd_slice_eco,bench_decision_rate_pct,100
afd_slice_eco,bench_latency_cycles,12
afd_slice_eco,cell_area_um2,2096.6
afd_slice_eco,core_area_um2,9972.72
afd_slice_eco,die_area_um2,10721.5
afd_slice_eco,eco_changed_cells,0
afd_slice_eco,excepted_endpoints,0
afd_slice_eco,exceptions,4
afd_slice_eco,hold_slack_ns,0.01343
afd_slice_eco,period_ns,1.111
afd_slice_eco,power_mw,96.17
afd_slice_eco,setup_slack_ns,0.063609
afd_slice_eco,synth_cells,10940
afd_slice_eco,timed_endpoints,15282
afd_slice_eco,wire_length_um,113664
afd_top,bench_decision_rate_pct,100
afd_top,bench_latency_cycles,12
afd_top,cell_area_um2,3781.06
afd_top,core_area_um2,175649
afd_top,die_area_um2,179510
afd_top,excepted_endpoints,4238
afd_top,exceptions,18
afd_top,hold_slack_ns,0.004827
afd_top,max_delays_ns,3.649
afd_top,period_ns,1.149
afd_top,power_mw,760.508
afd_top,setup_slack_ns,0.101265
afd_top,synth_cells,17721
afd_top,timed_endpoints,29076
afd_top,wire_length_um,199810
afd_top_950,bench_decision_rate_pct,100
afd_top_950,bench_latency_cycles,12
afd_top_950,cell_area_um2,3781.06
afd_top_950,core_area_um2,175649
afd_top_950,die_area_um2,179510
afd_top_950,eco_changed_cells,7
afd_top_950,excepted_endpoints,4238
afd_top_950,exceptions,18
afd_top_950,hold_slack_ns,0.004827
afd_top_950,max_delays_ns,4.701
afd_top_950,period_ns,1.052
afd_top_950,power_mw,808.8
afd_top_950,setup_slack_ns,0.011913
afd_top_950,synth_cells,17721
afd_top_950,timed_endpoints,29076
afd_top_950,wire_length_um,199810
afd_top_eco,bench_decision_rate_pct,100
afd_top_eco,bench_latency_cycles,12
afd_top_eco,cell_area_um2,3781.06
afd_top_eco,core_area_um2,175649
afd_top_eco,die_area_um2,179510
afd_top_eco,eco_changed_cells,7
afd_top_eco,excepted_endpoints,4238
afd_top_eco,exceptions,18
afd_top_eco,hold_slack_ns,0.004827
afd_top_eco,max_delays_ns,4.76
afd_top_eco,period_ns,1.111
afd_top_eco,power_mw,778.416
afd_top_eco,setup_slack_ns,0.070913
afd_top_eco,synth_cells,17721
afd_top_eco,timed_endpoints,29076
afd_top_eco,wire_length_um,199810
