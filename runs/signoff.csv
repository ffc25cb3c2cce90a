name,figure,value
lubina_rob,bench_completion_latency,13
lubina_rob,bench_issue_rate,1
lubina_rob,bench_retire_rate,1.083
lubina_rob,cell_area_um2,14278.4
lubina_rob,core_area_um2,241379
lubina_rob,die_area_um2,244069
lubina_rob,excepted_endpoints,159
lubina_rob,exceptions,22
lubina_rob,hold_slack_ns,-0.052579
lubina_rob,max_delays_ns,12.2497
lubina_rob,period_ns,1.25
lubina_rob,power_mw,159.15
lubina_rob,setup_slack_ns,-0.243193
lubina_rob,synth_cells,67165
lubina_rob,timed_endpoints,75237
lubina_rob,wire_length_um,2.07729e+06
rob_port,bench_completion_latency,13
rob_port,bench_issue_rate,1
rob_port,bench_retire_rate,1.083
rob_port,cell_area_um2,7394.33
rob_port,core_area_um2,11431.9
rob_port,die_area_um2,11898.4
rob_port,excepted_endpoints,926
rob_port,exceptions,26
rob_port,hold_slack_ns,0.006957
rob_port,max_delays_ns,2.8497
rob_port,period_ns,1.25
rob_port,power_mw,6.58829
rob_port,setup_slack_ns,0.008586
rob_port,synth_cells,36567
rob_port,timed_endpoints,50847
rob_port,wire_length_um,258702
