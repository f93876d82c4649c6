name,figure,value
yamuna_txll,bench_flits_per_kcycle,1000
yamuna_txll,bench_lines_per_kcycle,834
yamuna_txll,bench_workload_from_ns,489
yamuna_txll,bench_workload_to_ns,1430
yamuna_txll,cell_area_um2,8459.65
yamuna_txll,core_area_um2,17254.3
yamuna_txll,die_area_um2,18106.3
yamuna_txll,excepted_endpoints,20410
yamuna_txll,exceptions,11
yamuna_txll,hold_slack_ns,-0.010861
yamuna_txll,max_delays_ns,10.941
yamuna_txll,period_ns,0.941
yamuna_txll,power_mw,75.0228
yamuna_txll,setup_slack_ns,0.008303
yamuna_txll,synth_cells,38497
yamuna_txll,timed_endpoints,51269
yamuna_txll,wire_length_um,478336
