name,figure,value
sched_tile,bench_dispatch_to_issue_cycles,6
sched_tile,bench_dispatched_per_cycle,6
sched_tile,bench_peak_issued_per_cycle,8
sched_tile,bench_wakeup_gap_cross_half,2
sched_tile,bench_wakeup_gap_same_half,1
sched_tile,cell_area_um2,3884.08
sched_tile,core_area_um2,6604.81
sched_tile,die_area_um2,6960.56
sched_tile,excepted_endpoints,0
sched_tile,exceptions,2
sched_tile,hold_slack_ns,0.006399
sched_tile,period_ns,1.176
sched_tile,power_mw,7.85691
sched_tile,setup_slack_ns,0.042463
sched_tile,synth_cells,21365
sched_tile,timed_endpoints,23367
sched_tile,wire_length_um,221424
sched_tile-950,bench_dispatch_to_issue_cycles,6
sched_tile-950,bench_dispatched_per_cycle,6
sched_tile-950,bench_peak_issued_per_cycle,8
sched_tile-950,bench_wakeup_gap_cross_half,2
sched_tile-950,bench_wakeup_gap_same_half,1
sched_tile-950,cell_area_um2,3890.22
sched_tile-950,core_area_um2,6604.81
sched_tile-950,die_area_um2,6960.56
sched_tile-950,excepted_endpoints,0
sched_tile-950,exceptions,2
sched_tile-950,hold_slack_ns,0.005105
sched_tile-950,period_ns,1.052
sched_tile-950,power_mw,8.81223
sched_tile-950,setup_slack_ns,0.01083
sched_tile-950,synth_cells,21252
sched_tile-950,timed_endpoints,23367
sched_tile-950,wire_length_um,227354
sched_top,bench_dispatch_to_issue_cycles,6
sched_top,bench_dispatched_per_cycle,6
sched_top,bench_peak_issued_per_cycle,8
sched_top,bench_wakeup_gap_cross_half,2
sched_top,bench_wakeup_gap_same_half,1
sched_top,cell_area_um2,5063.68
sched_top,core_area_um2,78588.7
sched_top,die_area_um2,79853
sched_top,excepted_endpoints,6
sched_top,exceptions,13
sched_top,hold_slack_ns,0.00468
sched_top,max_delays_ns,0.5
sched_top,period_ns,1.176
sched_top,power_mw,86.0559
sched_top,setup_slack_ns,0.058872
sched_top,synth_cells,24066
sched_top,timed_endpoints,30098
sched_top,wire_length_um,753091
sched_top-950,bench_dispatch_to_issue_cycles,6
sched_top-950,bench_dispatched_per_cycle,6
sched_top-950,bench_peak_issued_per_cycle,8
sched_top-950,bench_wakeup_gap_cross_half,2
sched_top-950,bench_wakeup_gap_same_half,1
sched_top-950,cell_area_um2,5361.71
sched_top-950,core_area_um2,78588.7
sched_top-950,die_area_um2,79853
sched_top-950,excepted_endpoints,6
sched_top-950,exceptions,13
sched_top-950,hold_slack_ns,0.007442
sched_top-950,max_delays_ns,0.5
sched_top-950,period_ns,1.052
sched_top-950,power_mw,98.3672
sched_top-950,setup_slack_ns,0.016975
sched_top-950,synth_cells,23597
sched_top-950,timed_endpoints,30098
sched_top-950,wire_length_um,762426
