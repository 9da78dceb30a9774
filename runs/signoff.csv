name,figure,value
ccsc_bank-base,bench_dispatches_per_kcycle,1000
ccsc_bank-base,bench_dispatches_per_kcycle_ret1,994.5
ccsc_bank-base,bench_events_per_kcycle,1000
ccsc_bank-base,bench_hit_latency_cycles,9
ccsc_bank-base,cell_area_um2,4087.95
ccsc_bank-base,core_area_um2,10667.9
ccsc_bank-base,die_area_um2,10667.9
ccsc_bank-base,excepted_endpoints,8
ccsc_bank-base,exceptions,4
ccsc_bank-base,hold_slack_ns,0.001875
ccsc_bank-base,max_delays_ns,1.111
ccsc_bank-base,period_ns,1.111
ccsc_bank-base,power_mw,33.8588
ccsc_bank-base,setup_slack_ns,0.014374
ccsc_bank-base,synth_cells,19276
ccsc_bank-base,timed_endpoints,28630
ccsc_bank-base,wire_length_um,202092
ccsc_bank-change1,bench_dispatches_per_kcycle,1000
ccsc_bank-change1,bench_dispatches_per_kcycle_ret1,994.5
ccsc_bank-change1,bench_events_per_kcycle,1000
ccsc_bank-change1,bench_hit_latency_cycles,10
ccsc_bank-change1,cell_area_um2,4379.61
ccsc_bank-change1,core_area_um2,10667.9
ccsc_bank-change1,die_area_um2,10667.9
ccsc_bank-change1,excepted_endpoints,8
ccsc_bank-change1,exceptions,4
ccsc_bank-change1,hold_slack_ns,0.003506
ccsc_bank-change1,max_delays_ns,1.111
ccsc_bank-change1,period_ns,1.111
ccsc_bank-change1,power_mw,34.9742
ccsc_bank-change1,setup_slack_ns,0.017396
ccsc_bank-change1,synth_cells,20627
ccsc_bank-change1,timed_endpoints,30458
ccsc_bank-change1,wire_length_um,215914
ccsc_bank-final,bench_dispatches_per_kcycle,1000
ccsc_bank-final,bench_dispatches_per_kcycle_ret1,994.5
ccsc_bank-final,bench_events_per_kcycle,1000
ccsc_bank-final,bench_hit_latency_cycles,10
ccsc_bank-final,cell_area_um2,4364.74
ccsc_bank-final,core_area_um2,10667.9
ccsc_bank-final,die_area_um2,10667.9
ccsc_bank-final,excepted_endpoints,8
ccsc_bank-final,exceptions,4
ccsc_bank-final,hold_slack_ns,0.003968
ccsc_bank-final,max_delays_ns,1.111
ccsc_bank-final,period_ns,1.111
ccsc_bank-final,power_mw,34.9479
ccsc_bank-final,setup_slack_ns,0.017391
ccsc_bank-final,synth_cells,20570
ccsc_bank-final,timed_endpoints,30458
ccsc_bank-final,wire_length_um,212733
ccsc_sched,bench_dispatches_per_kcycle,1000
ccsc_sched,bench_dispatches_per_kcycle_ret1,994.5
ccsc_sched,bench_events_per_kcycle,1000
ccsc_sched,bench_hit_latency_cycles,9
ccsc_sched,cell_area_um2,2521.8
ccsc_sched,core_area_um2,5869.32
ccsc_sched,die_area_um2,5869.32
ccsc_sched,excepted_endpoints,0
ccsc_sched,exceptions,2
ccsc_sched,hold_slack_ns,0.006711
ccsc_sched,period_ns,1.111
ccsc_sched,power_mw,20.2994
ccsc_sched,setup_slack_ns,0.038784
ccsc_sched,synth_cells,15310
ccsc_sched,timed_endpoints,13554
ccsc_sched,wire_length_um,94744.6
ccsc_top-base,bench_dispatches_per_kcycle,1000
ccsc_top-base,bench_dispatches_per_kcycle_ret1,994.5
ccsc_top-base,bench_events_per_kcycle,1000
ccsc_top-base,bench_hit_latency_cycles,9
ccsc_top-base,cell_area_um2,5228.81
ccsc_top-base,core_area_um2,84489.4
ccsc_top-base,die_area_um2,84489.4
ccsc_top-base,excepted_endpoints,1568
ccsc_top-base,exceptions,8
ccsc_top-base,hold_slack_ns,0.008579
ccsc_top-base,max_delays_ns,1.111
ccsc_top-base,period_ns,1.111
ccsc_top-base,power_mw,164.501
ccsc_top-base,setup_slack_ns,0.031451
ccsc_top-base,synth_cells,18333
ccsc_top-base,timed_endpoints,37200
ccsc_top-base,wire_length_um,719619
ccsc_top-change1,bench_dispatches_per_kcycle,1000
ccsc_top-change1,bench_dispatches_per_kcycle_ret1,994.5
ccsc_top-change1,bench_events_per_kcycle,1000
ccsc_top-change1,bench_hit_latency_cycles,10
ccsc_top-change1,cell_area_um2,5070.22
ccsc_top-change1,core_area_um2,84489.4
ccsc_top-change1,die_area_um2,84489.4
ccsc_top-change1,excepted_endpoints,1568
ccsc_top-change1,exceptions,8
ccsc_top-change1,hold_slack_ns,0.008344
ccsc_top-change1,max_delays_ns,1.111
ccsc_top-change1,period_ns,1.111
ccsc_top-change1,power_mw,168.919
ccsc_top-change1,setup_slack_ns,0.109152
ccsc_top-change1,synth_cells,18333
ccsc_top-change1,timed_endpoints,37200
ccsc_top-change1,wire_length_um,729051
ccsc_top-final,bench_dispatches_per_kcycle,1000
ccsc_top-final,bench_dispatches_per_kcycle_ret1,994.5
ccsc_top-final,bench_events_per_kcycle,1000
ccsc_top-final,bench_hit_latency_cycles,10
ccsc_top-final,cell_area_um2,5056.96
ccsc_top-final,core_area_um2,84489.4
ccsc_top-final,die_area_um2,84489.4
ccsc_top-final,excepted_endpoints,1568
ccsc_top-final,exceptions,8
ccsc_top-final,hold_slack_ns,0.009433
ccsc_top-final,max_delays_ns,1.111
ccsc_top-final,period_ns,1.111
ccsc_top-final,power_mw,168.78
ccsc_top-final,setup_slack_ns,0.121857
ccsc_top-final,synth_cells,18333
ccsc_top-final,timed_endpoints,37200
ccsc_top-final,wire_length_um,741131
