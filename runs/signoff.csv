name,figure,value
rdo_channel,bench_decision_latency_cycles,16
rdo_channel,bench_decisions_per_16_cycles,8
rdo_channel,cell_area_um2,758142
rdo_channel,core_area_um2,1.43576e+06
rdo_channel,die_area_um2,1.45133e+06
rdo_channel,excepted_endpoints,1180
rdo_channel,exceptions,11
rdo_channel,hold_slack_ns,0.05527
rdo_channel,max_delays_ns,6
rdo_channel,period_ns,7.1428
rdo_channel,power_mw,21.8074
rdo_channel,setup_slack_ns,0.16454
rdo_channel,synth_cells,36111
rdo_channel,timed_endpoints,24960
rdo_channel,wire_length_um,3.73976e+06
rdo_top,bench_decision_latency_cycles,16
rdo_top,bench_decisions_per_16_cycles,8
rdo_top,cell_area_um2,427298
rdo_top,core_area_um2,6.9751e+06
rdo_top,die_area_um2,6.9751e+06
rdo_top,excepted_endpoints,1082
rdo_top,exceptions,19
rdo_top,hold_slack_ns,0.055324
rdo_top,max_delays_ns,8
rdo_top,period_ns,7.1428
rdo_top,power_mw,104.06
rdo_top,setup_slack_ns,0.131391
rdo_top,synth_cells,9386
rdo_top,timed_endpoints,21764
rdo_top,wire_length_um,1.92757e+06
