name,figure,value
tsu,bench_backpressure_rate_pct,100
tsu,bench_column_latency_cycles,8
tsu,bench_fullload_end_ns,1288.16
tsu,bench_fullload_start_ns,1053.46
tsu,bench_halfload_end_ns,1039.24
tsu,bench_halfload_start_ns,804.545
tsu,bench_idle_end_ns,804.545
tsu,bench_idle_start_ns,448.945
tsu,bench_load_cycles,32
tsu,bench_transpose_cycles,32
tsu,cell_area_um2,6511.47
tsu,core_area_um2,102074
tsu,die_area_um2,102074
tsu,excepted_endpoints,27505
tsu,exceptions,10
tsu,hold_slack_ns,0.001622
tsu,max_delays_ns,10.8619
tsu,period_ns,0.8889
tsu,power_mw,205.164
tsu,setup_slack_ns,-0.015817
tsu,synth_cells,24423
tsu,timed_endpoints,65169
tsu,wire_length_um,946987
tsu_bank,bench_backpressure_rate_pct,100
tsu_bank,bench_column_latency_cycles,8
tsu_bank,bench_fullload_end_ns,1288.16
tsu_bank,bench_fullload_start_ns,1053.46
tsu_bank,bench_halfload_end_ns,1039.24
tsu_bank,bench_halfload_start_ns,804.545
tsu_bank,bench_idle_end_ns,804.545
tsu_bank,bench_idle_start_ns,448.945
tsu_bank,bench_load_cycles,32
tsu_bank,bench_transpose_cycles,32
tsu_bank,cell_area_um2,2708.03
tsu_bank,core_area_um2,7000.03
tsu_bank,die_area_um2,7187.15
tsu_bank,excepted_endpoints,0
tsu_bank,exceptions,1
tsu_bank,hold_slack_ns,0.003132
tsu_bank,period_ns,0.8889
tsu_bank,power_mw,21.9819
tsu_bank,setup_slack_ns,0.003785
tsu_bank,synth_cells,16303
tsu_bank,timed_endpoints,18375
tsu_bank,wire_length_um,238325
