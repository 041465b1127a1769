name,figure,value
nulling_engine,bench_reestimate_cycles,20861
nulling_engine,bench_restore_cycles,3
nulling_engine,bench_rmw_cycles,8
nulling_engine,cell_area_um2,10078.3
nulling_engine,core_area_um2,58690
nulling_engine,die_area_um2,61125.7
nulling_engine,excepted_endpoints,4
nulling_engine,exceptions,6
nulling_engine,hold_slack_ns,0.011665
nulling_engine,max_delays_ns,0.5
nulling_engine,period_ns,0.909
nulling_engine,power_mw,159.859
nulling_engine,setup_slack_ns,0.019663
nulling_engine,synth_cells,53115
nulling_engine,timed_endpoints,55712
nulling_engine,wire_length_um,783594
nulling_engine_1g25,bench_reestimate_cycles,20861
nulling_engine_1g25,bench_restore_cycles,3
nulling_engine_1g25,bench_rmw_cycles,8
nulling_engine_1g25,cell_area_um2,10248.7
nulling_engine_1g25,core_area_um2,58690
nulling_engine_1g25,die_area_um2,61125.7
nulling_engine_1g25,excepted_endpoints,4
nulling_engine_1g25,exceptions,5
nulling_engine_1g25,hold_slack_ns,0.012163
nulling_engine_1g25,max_delays_ns,0.5
nulling_engine_1g25,period_ns,0.8
nulling_engine_1g25,power_mw,181.079
nulling_engine_1g25,setup_slack_ns,0.003554
nulling_engine_1g25,synth_cells,55346
nulling_engine_1g25,timed_endpoints,67852
nulling_engine_1g25,wire_length_um,799076
nulling_engine_compact,bench_reestimate_cycles,20861
nulling_engine_compact,bench_restore_cycles,3
nulling_engine_compact,bench_rmw_cycles,8
nulling_engine_compact,cell_area_um2,10057.9
nulling_engine_compact,core_area_um2,46680.2
nulling_engine_compact,die_area_um2,48854.4
nulling_engine_compact,excepted_endpoints,4
nulling_engine_compact,exceptions,5
nulling_engine_compact,hold_slack_ns,0.013241
nulling_engine_compact,max_delays_ns,0.5
nulling_engine_compact,period_ns,0.909
nulling_engine_compact,power_mw,158.891
nulling_engine_compact,setup_slack_ns,0.019168
nulling_engine_compact,synth_cells,52936
nulling_engine_compact,timed_endpoints,67852
nulling_engine_compact,wire_length_um,761271
nulling_engine_eco,bench_reestimate_cycles,20861
nulling_engine_eco,bench_restore_cycles,3
nulling_engine_eco,bench_rmw_cycles,8
nulling_engine_eco,cell_area_um2,10079.5
nulling_engine_eco,core_area_um2,58690
nulling_engine_eco,die_area_um2,61125.7
nulling_engine_eco,excepted_endpoints,4
nulling_engine_eco,exceptions,6
nulling_engine_eco,hold_slack_ns,0.011665
nulling_engine_eco,max_delays_ns,0.5
nulling_engine_eco,period_ns,0.909
nulling_engine_eco,power_mw,159.859
nulling_engine_eco,setup_slack_ns,0.019663
nulling_engine_eco,synth_cells,53092
nulling_engine_eco,timed_endpoints,55712
nulling_engine_eco,wire_length_um,783859
nulling_engine_eco2,bench_reestimate_cycles,20861
nulling_engine_eco2,bench_restore_cycles,3
nulling_engine_eco2,bench_rmw_cycles,8
nulling_engine_eco2,cell_area_um2,10080
nulling_engine_eco2,core_area_um2,58690
nulling_engine_eco2,die_area_um2,61125.7
nulling_engine_eco2,excepted_endpoints,4
nulling_engine_eco2,exceptions,6
nulling_engine_eco2,hold_slack_ns,0.011665
nulling_engine_eco2,max_delays_ns,0.5
nulling_engine_eco2,period_ns,0.909
nulling_engine_eco2,power_mw,159.861
nulling_engine_eco2,setup_slack_ns,0.019663
nulling_engine_eco2,synth_cells,53102
nulling_engine_eco2,timed_endpoints,55716
nulling_engine_eco2,wire_length_um,783870
nulling_engine_eco3,bench_reestimate_cycles,20861
nulling_engine_eco3,bench_restore_cycles,3
nulling_engine_eco3,bench_rmw_cycles,8
nulling_engine_eco3,cell_area_um2,10080
nulling_engine_eco3,core_area_um2,58690
nulling_engine_eco3,die_area_um2,61125.7
nulling_engine_eco3,excepted_endpoints,4
nulling_engine_eco3,exceptions,6
nulling_engine_eco3,hold_slack_ns,0.011757
nulling_engine_eco3,max_delays_ns,0.5
nulling_engine_eco3,period_ns,0.909
nulling_engine_eco3,power_mw,159.507
nulling_engine_eco3,setup_slack_ns,0.019277
nulling_engine_eco3,synth_cells,53102
nulling_engine_eco3,timed_endpoints,55716
nulling_engine_eco3,wire_length_um,783870
nulling_engine_eco4,bench_reestimate_cycles,20861
nulling_engine_eco4,bench_restore_cycles,3
nulling_engine_eco4,bench_rmw_cycles,8
nulling_engine_eco4,cell_area_um2,10171.2
nulling_engine_eco4,core_area_um2,58690
nulling_engine_eco4,die_area_um2,61125.7
nulling_engine_eco4,excepted_endpoints,4
nulling_engine_eco4,exceptions,6
nulling_engine_eco4,hold_slack_ns,0.011757
nulling_engine_eco4,max_delays_ns,0.5
nulling_engine_eco4,period_ns,0.909
nulling_engine_eco4,power_mw,159.508
nulling_engine_eco4,setup_slack_ns,0.019144
nulling_engine_eco4,synth_cells,53102
nulling_engine_eco4,timed_endpoints,55716
nulling_engine_eco4,wire_length_um,784395
nulling_engine_eco5,bench_reestimate_cycles,20861
nulling_engine_eco5,bench_restore_cycles,3
nulling_engine_eco5,bench_rmw_cycles,8
nulling_engine_eco5,cell_area_um2,10171.2
nulling_engine_eco5,core_area_um2,58690
nulling_engine_eco5,die_area_um2,61125.7
nulling_engine_eco5,excepted_endpoints,4
nulling_engine_eco5,exceptions,5
nulling_engine_eco5,hold_slack_ns,0.011757
nulling_engine_eco5,max_delays_ns,0.5
nulling_engine_eco5,period_ns,0.909
nulling_engine_eco5,power_mw,159.509
nulling_engine_eco5,setup_slack_ns,0.019149
nulling_engine_eco5,synth_cells,52936
nulling_engine_eco5,timed_endpoints,67852
nulling_engine_eco5,wire_length_um,784679
