name,figure,value
castlegar_bpe_top,bench_cycles,71340
castlegar_bpe_top,bench_tile_cycles,425
castlegar_bpe_top,bench_turnaround_cycles,9
castlegar_bpe_top,cell_area_um2,360487
castlegar_bpe_top,core_area_um2,6.60473e+06
castlegar_bpe_top,die_area_um2,6.72183e+06
castlegar_bpe_top,excepted_endpoints,13224
castlegar_bpe_top,exceptions,20
castlegar_bpe_top,hold_slack_ns,0.027267
castlegar_bpe_top,max_delays_ns,11.904
castlegar_bpe_top,period_ns,11.904
castlegar_bpe_top,power_mw,78.2167
castlegar_bpe_top,setup_slack_ns,1.03947
castlegar_bpe_top,synth_cells,16218
castlegar_bpe_top,timed_endpoints,39210
castlegar_bpe_top,wire_length_um,2.75909e+06
castlegar_bpe_top_irq_test,bench_cycles,71340
castlegar_bpe_top_irq_test,bench_tile_cycles,425
castlegar_bpe_top_irq_test,bench_turnaround_cycles,9
castlegar_bpe_top_irq_test,cell_area_um2,360487
castlegar_bpe_top_irq_test,core_area_um2,6.60473e+06
castlegar_bpe_top_irq_test,die_area_um2,6.72183e+06
castlegar_bpe_top_irq_test,excepted_endpoints,13226
castlegar_bpe_top_irq_test,exceptions,20
castlegar_bpe_top_irq_test,hold_slack_ns,0.027267
castlegar_bpe_top_irq_test,max_delays_ns,11.904
castlegar_bpe_top_irq_test,period_ns,11.904
castlegar_bpe_top_irq_test,power_mw,78.2191
castlegar_bpe_top_irq_test,setup_slack_ns,1.03947
castlegar_bpe_top_irq_test,synth_cells,16209
castlegar_bpe_top_irq_test,timed_endpoints,39216
castlegar_bpe_top_irq_test,wire_length_um,2.76133e+06
column_module,bench_cycles,71340
column_module,bench_tile_cycles,425
column_module,bench_turnaround_cycles,9
column_module,cell_area_um2,211141
column_module,core_area_um2,418677
column_module,die_area_um2,433241
column_module,excepted_endpoints,2876
column_module,exceptions,8
column_module,hold_slack_ns,0.129446
column_module,max_delays_ns,11.904
column_module,period_ns,11.904
column_module,power_mw,7.27391
column_module,setup_slack_ns,0.718573
column_module,synth_cells,13157
column_module,timed_endpoints,21496
column_module,wire_length_um,896642
