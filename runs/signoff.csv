name,figure,value
bullhead_rte,bench_busy_end_ns,6332.5
bullhead_rte,bench_busy_start_ns,1350.5
bullhead_rte,bench_inverse_4x4_latency,20
bullhead_rte,bench_lane_cycles_8x8,64
bullhead_rte,bench_mac_columns,16
bullhead_rte,bench_parked_end_ns,14766
bullhead_rte,bench_parked_start_ns,9766
bullhead_rte,bench_workload_4x4_latency,20
bullhead_rte,cell_area_um2,10676.1
bullhead_rte,core_area_um2,23830
bullhead_rte,die_area_um2,24520.1
bullhead_rte,excepted_endpoints,0
bullhead_rte,exceptions,2
bullhead_rte,hold_slack_ns,0.008564
bullhead_rte,lane_cycles_8x8_scaled,64
bullhead_rte,period_ns,1
bullhead_rte,power_mw,70.0734
bullhead_rte,setup_slack_ns,0.088112
bullhead_rte,synth_cells,58621
bullhead_rte,timed_endpoints,53694
bullhead_rte,wire_length_um,423735
bullhead_rte-eco,bench_busy_end_ns,6332.5
bullhead_rte-eco,bench_busy_start_ns,1350.5
bullhead_rte-eco,bench_inverse_4x4_latency,20
bullhead_rte-eco,bench_lane_cycles_8x8,64
bullhead_rte-eco,bench_mac_columns,16
bullhead_rte-eco,bench_parked_end_ns,14766
bullhead_rte-eco,bench_parked_start_ns,9766
bullhead_rte-eco,bench_workload_4x4_latency,20
bullhead_rte-eco,cell_area_um2,10681
bullhead_rte-eco,core_area_um2,23830
bullhead_rte-eco,die_area_um2,24520.1
bullhead_rte-eco,excepted_endpoints,0
bullhead_rte-eco,exceptions,2
bullhead_rte-eco,hold_slack_ns,0.008565
bullhead_rte-eco,lane_cycles_8x8_scaled,64
bullhead_rte-eco,period_ns,1
bullhead_rte-eco,power_mw,69.9063
bullhead_rte-eco,setup_slack_ns,0.088106
bullhead_rte-eco,synth_cells,58672
bullhead_rte-eco,timed_endpoints,53698
bullhead_rte-eco,wire_length_um,425469
bullhead_rte_1200,bench_busy_end_ns,5281.3
bullhead_rte_1200,bench_busy_start_ns,1126.3
bullhead_rte_1200,bench_inverse_4x4_latency,20
bullhead_rte_1200,bench_lane_cycles_8x8,64
bullhead_rte_1200,bench_mac_columns,16
bullhead_rte_1200,bench_parked_end_ns,12314.8
bullhead_rte_1200,bench_parked_start_ns,8144.8
bullhead_rte_1200,bench_workload_4x4_latency,20
bullhead_rte_1200,cell_area_um2,10678.3
bullhead_rte_1200,core_area_um2,23830
bullhead_rte_1200,die_area_um2,24520.1
bullhead_rte_1200,excepted_endpoints,0
bullhead_rte_1200,exceptions,2
bullhead_rte_1200,hold_slack_ns,0.006494
bullhead_rte_1200,lane_cycles_8x8_scaled,64
bullhead_rte_1200,period_ns,0.833
bullhead_rte_1200,power_mw,85.972
bullhead_rte_1200,setup_slack_ns,0.053739
bullhead_rte_1200,synth_cells,56825
bullhead_rte_1200,timed_endpoints,53688
bullhead_rte_1200,wire_length_um,427688
bullhead_rte_compact,bench_busy_end_ns,6332.5
bullhead_rte_compact,bench_busy_start_ns,1350.5
bullhead_rte_compact,bench_inverse_4x4_latency,20
bullhead_rte_compact,bench_lane_cycles_8x8,64
bullhead_rte_compact,bench_mac_columns,16
bullhead_rte_compact,bench_parked_end_ns,14766
bullhead_rte_compact,bench_parked_start_ns,9766
bullhead_rte_compact,bench_workload_4x4_latency,20
bullhead_rte_compact,cell_area_um2,10550.3
bullhead_rte_compact,core_area_um2,20865.9
bullhead_rte_compact,die_area_um2,21498.6
bullhead_rte_compact,excepted_endpoints,0
bullhead_rte_compact,exceptions,2
bullhead_rte_compact,hold_slack_ns,0.002759
bullhead_rte_compact,lane_cycles_8x8_scaled,64
bullhead_rte_compact,period_ns,1
bullhead_rte_compact,power_mw,69.3212
bullhead_rte_compact,setup_slack_ns,0.049262
bullhead_rte_compact,synth_cells,56520
bullhead_rte_compact,timed_endpoints,53688
bullhead_rte_compact,wire_length_um,397381
bullhead_rte_compact-eco,bench_busy_end_ns,6332.5
bullhead_rte_compact-eco,bench_busy_start_ns,1350.5
bullhead_rte_compact-eco,bench_inverse_4x4_latency,20
bullhead_rte_compact-eco,bench_lane_cycles_8x8,64
bullhead_rte_compact-eco,bench_mac_columns,16
bullhead_rte_compact-eco,bench_parked_end_ns,14766
bullhead_rte_compact-eco,bench_parked_start_ns,9766
bullhead_rte_compact-eco,bench_workload_4x4_latency,20
bullhead_rte_compact-eco,cell_area_um2,10550.3
bullhead_rte_compact-eco,core_area_um2,20865.9
bullhead_rte_compact-eco,die_area_um2,21498.6
bullhead_rte_compact-eco,excepted_endpoints,0
bullhead_rte_compact-eco,exceptions,2
bullhead_rte_compact-eco,hold_slack_ns,0.002759
bullhead_rte_compact-eco,lane_cycles_8x8_scaled,64
bullhead_rte_compact-eco,period_ns,1
bullhead_rte_compact-eco,power_mw,69.3216
bullhead_rte_compact-eco,setup_slack_ns,0.049286
bullhead_rte_compact-eco,synth_cells,56475
bullhead_rte_compact-eco,timed_endpoints,53692
bullhead_rte_compact-eco,wire_length_um,397721
bullhead_rte_compact-lp,bench_busy_end_ns,6332.5
bullhead_rte_compact-lp,bench_busy_start_ns,1350.5
bullhead_rte_compact-lp,bench_inverse_4x4_latency,20
bullhead_rte_compact-lp,bench_lane_cycles_8x8,64
bullhead_rte_compact-lp,bench_mac_columns,16
bullhead_rte_compact-lp,bench_parked_end_ns,14766
bullhead_rte_compact-lp,bench_parked_start_ns,9766
bullhead_rte_compact-lp,bench_workload_4x4_latency,20
bullhead_rte_compact-lp,cell_area_um2,10275.4
bullhead_rte_compact-lp,cell_power_mw,27.7334
bullhead_rte_compact-lp,core_area_um2,20865.9
bullhead_rte_compact-lp,die_area_um2,21498.6
bullhead_rte_compact-lp,excepted_endpoints,0
bullhead_rte_compact-lp,exceptions,2
bullhead_rte_compact-lp,hold_slack_ns,0.008733
bullhead_rte_compact-lp,lane_cycles_8x8_scaled,64
bullhead_rte_compact-lp,period_ns,1
bullhead_rte_compact-lp,power_less_addons_mw,34.9042
bullhead_rte_compact-lp,power_mw,55.9042
bullhead_rte_compact-lp,setup_slack_ns,0.043425
bullhead_rte_compact-lp,synth_cells,56348
bullhead_rte_compact-lp,timed_endpoints,53716
bullhead_rte_compact-lp,wire_length_um,407396
bullhead_rte_compact-lp41,bench_busy_end_ns,6332.5
bullhead_rte_compact-lp41,bench_busy_start_ns,1350.5
bullhead_rte_compact-lp41,bench_inverse_4x4_latency,20
bullhead_rte_compact-lp41,bench_lane_cycles_8x8,64
bullhead_rte_compact-lp41,bench_mac_columns,16
bullhead_rte_compact-lp41,bench_parked_end_ns,14766
bullhead_rte_compact-lp41,bench_parked_start_ns,9766
bullhead_rte_compact-lp41,bench_workload_4x4_latency,20
bullhead_rte_compact-lp41,cell_area_um2,10354.1
bullhead_rte_compact-lp41,cell_power_mw,27.7821
bullhead_rte_compact-lp41,core_area_um2,20865.9
bullhead_rte_compact-lp41,die_area_um2,21498.6
bullhead_rte_compact-lp41,excepted_endpoints,0
bullhead_rte_compact-lp41,exceptions,1
bullhead_rte_compact-lp41,hold_slack_ns,0.004942
bullhead_rte_compact-lp41,lane_cycles_8x8_scaled,64
bullhead_rte_compact-lp41,period_ns,1
bullhead_rte_compact-lp41,power_less_addons_mw,34.9514
bullhead_rte_compact-lp41,power_mw,55.9514
bullhead_rte_compact-lp41,setup_slack_ns,0.040021
bullhead_rte_compact-lp41,synth_cells,56458
bullhead_rte_compact-lp41,timed_endpoints,67254
bullhead_rte_compact-lp41,wire_length_um,408587
