name,figure,value
castlegar_bpe_top,bench_core_period_ps,10416
castlegar_bpe_top,bench_cycles,71340
castlegar_bpe_top,bench_tile_cycles,425
castlegar_bpe_top,bench_turnaround_cycles,9
castlegar_bpe_top,cell_area_um2,371235
castlegar_bpe_top,core_area_um2,6.60473e+06
castlegar_bpe_top,die_area_um2,6.72183e+06
castlegar_bpe_top,excepted_endpoints,13380
castlegar_bpe_top,exceptions,20
castlegar_bpe_top,hold_slack_ns,0.14234
castlegar_bpe_top,max_delays_ns,10.416
castlegar_bpe_top,period_ns,10.416
castlegar_bpe_top,power_mw,91.9685
castlegar_bpe_top,setup_slack_ns,0.564012
castlegar_bpe_top,synth_cells,16675
castlegar_bpe_top,timed_endpoints,39678
castlegar_bpe_top,wire_length_um,2.78614e+06
castlegar_bpe_top,workload_time_ns,743077
column_module,bench_core_period_ps,10416
column_module,bench_turnaround_cycles,9
column_module,cell_area_um2,215663
column_module,core_area_um2,426484
column_module,die_area_um2,441208
column_module,excepted_endpoints,3220
column_module,exceptions,8
column_module,hold_slack_ns,0.138484
column_module,max_delays_ns,10.416
column_module,period_ns,10.416
column_module,power_mw,9.87334
column_module,setup_slack_ns,0.446033
column_module,synth_cells,13458
column_module,timed_endpoints,22528
column_module,wire_length_um,844307
