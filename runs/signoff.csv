name,figure,value
castlegar_bpe_top,bench_cycles,71340
castlegar_bpe_top,bench_tile_cycles,425
castlegar_bpe_top,bench_turnaround_cycles,9
castlegar_bpe_top,cell_area_um2,348031
castlegar_bpe_top,core_area_um2,6.60473e+06
castlegar_bpe_top,die_area_um2,6.72183e+06
castlegar_bpe_top,excepted_endpoints,13178
castlegar_bpe_top,exceptions,20
castlegar_bpe_top,hold_slack_ns,0.093169
castlegar_bpe_top,max_delays_ns,11.904
castlegar_bpe_top,period_ns,11.904
castlegar_bpe_top,power_mw,128.909
castlegar_bpe_top,setup_slack_ns,1.04004
castlegar_bpe_top,synth_cells,16090
castlegar_bpe_top,timed_endpoints,39068
castlegar_bpe_top,wire_length_um,2.61081e+06
castlegar_bpe_top_irq,bench_cycles,71340
castlegar_bpe_top_irq,bench_tile_cycles,425
castlegar_bpe_top_irq,bench_turnaround_cycles,9
castlegar_bpe_top_irq,cell_area_um2,348860
castlegar_bpe_top_irq,core_area_um2,6.60473e+06
castlegar_bpe_top_irq,die_area_um2,6.72183e+06
castlegar_bpe_top_irq,excepted_endpoints,13214
castlegar_bpe_top_irq,exceptions,20
castlegar_bpe_top_irq,hold_slack_ns,0.093199
castlegar_bpe_top_irq,max_delays_ns,11.904
castlegar_bpe_top_irq,period_ns,11.904
castlegar_bpe_top_irq,power_mw,128.941
castlegar_bpe_top_irq,setup_slack_ns,1.04004
castlegar_bpe_top_irq,synth_cells,16151
castlegar_bpe_top_irq,timed_endpoints,39142
castlegar_bpe_top_irq,wire_length_um,2.61521e+06
column_module,bench_cycles,71340
column_module,bench_tile_cycles,425
column_module,bench_turnaround_cycles,9
column_module,cell_area_um2,202741
column_module,core_area_um2,418677
column_module,die_area_um2,433241
column_module,excepted_endpoints,2866
column_module,exceptions,8
column_module,hold_slack_ns,0.128125
column_module,max_delays_ns,11.904
column_module,period_ns,11.904
column_module,power_mw,10.6732
column_module,setup_slack_ns,0.839961
column_module,synth_cells,12027
column_module,timed_endpoints,21454
column_module,wire_length_um,802519
