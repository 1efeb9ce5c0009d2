name,figure,value
npu_tile,bench_cycles,10280
npu_tile,bench_idle_end_ns,11441.8
npu_tile,bench_idle_start_ns,10532.7
npu_tile,bench_load_end_ns,10474.6
npu_tile,bench_load_start_ns,940.9
npu_tile,bench_mac_util_pct,89.6
npu_tile,cell_area_um2,6576.48
npu_tile,core_area_um2,16517.4
npu_tile,die_area_um2,17077.3
npu_tile,excepted_endpoints,0
npu_tile,exceptions,4
npu_tile,hold_slack_ns,0.005108
npu_tile,period_ns,0.909
npu_tile,power_mw,41.1341
npu_tile,setup_slack_ns,8.8e-05
npu_tile,synth_cells,45945
npu_tile,timed_endpoints,31790
npu_tile,wire_length_um,312722
npu_top,bench_cycles,10280
npu_top,bench_idle_end_ns,11441.8
npu_top,bench_idle_start_ns,10532.7
npu_top,bench_load_end_ns,10474.6
npu_top,bench_load_start_ns,940.9
npu_top,bench_mac_util_pct,89.6
npu_top,cell_area_um2,2379.89
npu_top,core_area_um2,174279
npu_top,die_area_um2,182283
npu_top,excepted_endpoints,104
npu_top,exceptions,18
npu_top,hold_slack_ns,0.006156
npu_top,max_delays_ns,15.909
npu_top,period_ns,10
npu_top,power_mw,338.203
npu_top,setup_slack_ns,0.013087
npu_top,synth_cells,12200
npu_top,timed_endpoints,13944
npu_top,wire_length_um,156400
