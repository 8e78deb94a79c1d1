name,figure,value
xtc_tile,bench_latency_cycles,14
xtc_tile,bench_row_cycles,640
xtc_tile,cell_area_um2,394180
xtc_tile,core_area_um2,704492
xtc_tile,die_area_um2,742768
xtc_tile,excepted_endpoints,0
xtc_tile,exceptions,2
xtc_tile,hold_slack_ns,0.025128
xtc_tile,period_ns,8.695
xtc_tile,power_mw,13.2151
xtc_tile,setup_slack_ns,0.010782
xtc_tile,synth_cells,18481
xtc_tile,timed_endpoints,23037
xtc_tile,wire_length_um,765917
