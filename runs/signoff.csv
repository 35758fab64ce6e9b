name,figure,value
adu_queue,bench_alarm_throttle_cycles,4
adu_queue,bench_cmd_latency_cycles,9
adu_queue,bench_four_core_issue_per_kcycle,4000
adu_queue,bench_four_core_writeback_per_kcycle,4000
adu_queue,bench_issue_per_kcycle,3999
adu_queue,bench_one_acc_issue_per_kcycle,4000
adu_queue,bench_one_acc_writeback_per_kcycle,4000
adu_queue,bench_ready_drop_issue_per_kcycle,3405
adu_queue,bench_ready_drop_port_use_per_kcycle,977
adu_queue,bench_ready_drop_writeback_per_kcycle,3399
adu_queue,bench_result_latency_cycles,6
adu_queue,bench_temperature_to_alarm_offset,4
adu_queue,bench_wakeup_to_port_cycles,10
adu_queue,bench_writeback_per_kcycle,3998
adu_queue,cell_area_um2,11116.4
adu_queue,core_area_um2,21801.4
adu_queue,die_area_um2,22394.9
adu_queue,excepted_endpoints,0
adu_queue,exceptions,4
adu_queue,hold_slack_ns,-0.010966
adu_queue,period_ns,1.176
adu_queue,power_mw,88.2473
adu_queue,setup_slack_ns,-0.050727
adu_queue,synth_cells,62376
adu_queue,timed_endpoints,49158
adu_queue,wire_length_um,850064
adu_slice,bench_alarm_throttle_cycles,4
adu_slice,bench_cmd_latency_cycles,9
adu_slice,bench_four_core_issue_per_kcycle,4000
adu_slice,bench_four_core_writeback_per_kcycle,4000
adu_slice,bench_issue_per_kcycle,3999
adu_slice,bench_one_acc_issue_per_kcycle,4000
adu_slice,bench_one_acc_writeback_per_kcycle,4000
adu_slice,bench_ready_drop_issue_per_kcycle,3405
adu_slice,bench_ready_drop_port_use_per_kcycle,977
adu_slice,bench_ready_drop_writeback_per_kcycle,3399
adu_slice,bench_result_latency_cycles,6
adu_slice,bench_temperature_to_alarm_offset,4
adu_slice,bench_wakeup_to_port_cycles,10
adu_slice,bench_writeback_per_kcycle,3998
adu_slice,cell_area_um2,6161.68
adu_slice,core_area_um2,10753.3
adu_slice,die_area_um2,11167.6
adu_slice,excepted_endpoints,0
adu_slice,exceptions,4
adu_slice,hold_slack_ns,0.001066
adu_slice,period_ns,1.176
adu_slice,power_mw,32.4124
adu_slice,setup_slack_ns,0.038634
adu_slice,synth_cells,37897
adu_slice,timed_endpoints,29024
adu_slice,wire_length_um,272145
adu_top,bench_alarm_throttle_cycles,4
adu_top,bench_cmd_latency_cycles,9
adu_top,bench_four_core_issue_per_kcycle,4000
adu_top,bench_four_core_writeback_per_kcycle,4000
adu_top,bench_issue_per_kcycle,3991
adu_top,bench_one_acc_issue_per_kcycle,4000
adu_top,bench_one_acc_writeback_per_kcycle,4000
adu_top,bench_ready_drop_issue_per_kcycle,3310
adu_top,bench_ready_drop_port_use_per_kcycle,950
adu_top,bench_ready_drop_writeback_per_kcycle,3309
adu_top,bench_result_latency_cycles,6
adu_top,bench_wakeup_to_port_cycles,10
adu_top,bench_writeback_per_kcycle,3991
adu_top,cell_area_um2,3246.97
adu_top,core_area_um2,90450.1
adu_top,die_area_um2,91893.7
adu_top,excepted_endpoints,48
adu_top,exceptions,14
adu_top,hold_slack_ns,-0.026404
adu_top,max_delays_ns,1.776
adu_top,period_ns,1.176
adu_top,power_mw,228.802
adu_top,setup_slack_ns,0.007293
adu_top,synth_cells,10625
adu_top,timed_endpoints,25036
adu_top,wire_length_um,341315
