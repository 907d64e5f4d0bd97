name,figure,value
sre_part,bench_snap_cycles_4to1,569
sre_part,bench_snap_cycles_dense_one,546
sre_part,bench_snap_cycles_dense_two,552
sre_part,bench_snap_cycles_late,740
sre_part,bench_snap_cycles_raw,2340
sre_part,cell_area_um2,6460.38
sre_part,core_area_um2,16282.3
sre_part,die_area_um2,17436.3
sre_part,excepted_endpoints,0
sre_part,exceptions,4
sre_part,hold_slack_ns,0.010305
sre_part,period_ns,0.666
sre_part,power_mw,47.0631
sre_part,setup_slack_ns,0.010052
sre_part,synth_cells,36245
sre_part,timed_endpoints,36414
sre_part,wire_length_um,278910
