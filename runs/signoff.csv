name,figure,value
xtc_tile,bench_latency_cycles,14
xtc_tile,bench_row_cycles,640
xtc_tile,cell_area_um2,377595
xtc_tile,core_area_um2,651197
xtc_tile,die_area_um2,687175
xtc_tile,excepted_endpoints,6525
xtc_tile,exceptions,3
xtc_tile,hold_slack_ns,0.029383
xtc_tile,period_ns,8.695
xtc_tile,power_mw,11.0524
xtc_tile,setup_slack_ns,0.14649
xtc_tile,synth_cells,18481
xtc_tile,timed_endpoints,23037
xtc_tile,wire_length_um,730129
xtc_top,bench_latency_cycles,14
xtc_top,bench_row_cycles,640
xtc_top,cell_area_um2,267363
xtc_top,core_area_um2,7.71316e+06
xtc_top,die_area_um2,7.86133e+06
xtc_top,excepted_endpoints,4946
xtc_top,exceptions,15
xtc_top,hold_slack_ns,0.030353
xtc_top,max_delays_ns,4.3
xtc_top,period_ns,8.695
xtc_top,power_mw,103.785
xtc_top,setup_slack_ns,0.40487
xtc_top,synth_cells,5301
xtc_top,timed_endpoints,14383
xtc_top,wire_length_um,2.16588e+06
