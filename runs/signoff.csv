name,figure,value
sre_part,bench_snap_cycles_4to1,569
sre_part,bench_snap_cycles_dense_one,546
sre_part,bench_snap_cycles_dense_two,552
sre_part,bench_snap_cycles_late,740
sre_part,bench_snap_cycles_raw,2340
sre_part,cell_area_um2,6500.81
sre_part,core_area_um2,16282.3
sre_part,die_area_um2,17436.3
sre_part,excepted_endpoints,0
sre_part,exceptions,4
sre_part,hold_slack_ns,0.011363
sre_part,period_ns,0.666
sre_part,power_mw,47.2326
sre_part,setup_slack_ns,0.018469
sre_part,synth_cells,36403
sre_part,timed_endpoints,36408
sre_part,wire_length_um,280046
sre_top,bench_snap_cycles_4to1,569
sre_top,bench_snap_cycles_dense_one,546
sre_top,bench_snap_cycles_dense_two,552
sre_top,bench_snap_cycles_late,740
sre_top,bench_snap_cycles_raw,2340
sre_top,cell_area_um2,11990.3
sre_top,core_area_um2,202659
sre_top,die_area_um2,203633
sre_top,excepted_endpoints,1444
sre_top,exceptions,24
sre_top,hold_slack_ns,0.008247
sre_top,max_delays_ns,2.6
sre_top,period_ns,0.666
sre_top,power_mw,402.92
sre_top,setup_slack_ns,0.002341
sre_top,synth_cells,42188
sre_top,timed_endpoints,94086
sre_top,wire_length_um,904023
