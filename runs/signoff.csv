name,figure,value
yamuna_txll,bench_flits_per_kcycle,1000
yamuna_txll,bench_lines_per_kcycle,834
yamuna_txll,bench_workload_from_ns,489
yamuna_txll,bench_workload_to_ns,1430
yamuna_txll,cell_area_um2,7717.5
yamuna_txll,core_area_um2,19871.7
yamuna_txll,die_area_um2,20785.2
yamuna_txll,excepted_endpoints,20622
yamuna_txll,exceptions,11
yamuna_txll,hold_slack_ns,0.00368
yamuna_txll,max_delays_ns,10.941
yamuna_txll,period_ns,0.941
yamuna_txll,power_mw,74.941
yamuna_txll,setup_slack_ns,0.007352
yamuna_txll,synth_cells,38437
yamuna_txll,timed_endpoints,51595
yamuna_txll,wire_length_um,449792
yamuna_txll-eco1,bench_flits_per_kcycle,1000
yamuna_txll-eco1,bench_lines_per_kcycle,834
yamuna_txll-eco1,bench_workload_from_ns,489
yamuna_txll-eco1,bench_workload_to_ns,1430
yamuna_txll-eco1,cell_area_um2,7668.8
yamuna_txll-eco1,core_area_um2,19871.7
yamuna_txll-eco1,die_area_um2,20785.2
yamuna_txll-eco1,excepted_endpoints,20446
yamuna_txll-eco1,exceptions,11
yamuna_txll-eco1,hold_slack_ns,0.002852
yamuna_txll-eco1,max_delays_ns,10.941
yamuna_txll-eco1,period_ns,0.941
yamuna_txll-eco1,power_mw,74.9668
yamuna_txll-eco1,setup_slack_ns,0.006472
yamuna_txll-eco1,synth_cells,38530
yamuna_txll-eco1,timed_endpoints,51323
yamuna_txll-eco1,wire_length_um,452539
yamuna_txll-revc,bench_flits_per_kcycle,1000
yamuna_txll-revc,bench_lines_per_kcycle,834
yamuna_txll-revc,bench_workload_from_ns,489
yamuna_txll-revc,bench_workload_to_ns,1430
yamuna_txll-revc,cell_area_um2,7755.34
yamuna_txll-revc,core_area_um2,19871.7
yamuna_txll-revc,die_area_um2,20785.2
yamuna_txll-revc,excepted_endpoints,20614
yamuna_txll-revc,exceptions,11
yamuna_txll-revc,hold_slack_ns,0.00461
yamuna_txll-revc,max_delays_ns,10.941
yamuna_txll-revc,period_ns,0.941
yamuna_txll-revc,power_mw,75.0861
yamuna_txll-revc,setup_slack_ns,0.006016
yamuna_txll-revc,synth_cells,38465
yamuna_txll-revc,timed_endpoints,51575
yamuna_txll-revc,wire_length_um,455668
