name,figure,value
antenna_partition,bench_symbol_cycles,19656
antenna_partition,cell_area_um2,3561.38
antenna_partition,core_area_um2,19752.3
antenna_partition,die_area_um2,19752.3
antenna_partition,excepted_endpoints,0
antenna_partition,exceptions,0
antenna_partition,hold_slack_ns,0.00825
antenna_partition,period_ns,0.904
antenna_partition,power_mw,47.1053
antenna_partition,setup_slack_ns,0.144753
antenna_partition,synth_cells,19934
antenna_partition,timed_endpoints,29870
antenna_partition,wire_length_um,203377
antenna_partition_1228,bench_symbol_cycles,19656
antenna_partition_1228,cell_area_um2,3561.38
antenna_partition_1228,core_area_um2,19752.3
antenna_partition_1228,die_area_um2,19752.3
antenna_partition_1228,excepted_endpoints,0
antenna_partition_1228,exceptions,0
antenna_partition_1228,hold_slack_ns,0.00825
antenna_partition_1228,period_ns,0.8138
antenna_partition_1228,power_mw,48.8601
antenna_partition_1228,setup_slack_ns,0.089782
antenna_partition_1228,synth_cells,19934
antenna_partition_1228,timed_endpoints,29870
antenna_partition_1228,wire_length_um,203377
gondomar,bench_symbol_cycles,19656
gondomar,cell_area_um2,4344.74
gondomar,core_area_um2,108854
gondomar,die_area_um2,108854
gondomar,excepted_endpoints,8
gondomar,exceptions,9
gondomar,hold_slack_ns,0.00702
gondomar,max_delays_ns,0.452
gondomar,period_ns,0.904
gondomar,power_mw,205.112
gondomar,setup_slack_ns,0.15119
gondomar,synth_cells,16408
gondomar,timed_endpoints,33783
gondomar,wire_length_um,359576
gondomar_1228,bench_symbol_cycles,19656
gondomar_1228,cell_area_um2,4344.74
gondomar_1228,core_area_um2,108854
gondomar_1228,die_area_um2,108854
gondomar_1228,excepted_endpoints,8
gondomar_1228,exceptions,9
gondomar_1228,hold_slack_ns,0.00702
gondomar_1228,max_delays_ns,0.4068
gondomar_1228,period_ns,0.8138
gondomar_1228,power_mw,213.092
gondomar_1228,setup_slack_ns,0.061478
gondomar_1228,synth_cells,16408
gondomar_1228,timed_endpoints,33783
gondomar_1228,wire_length_um,359576
gondomar_doppler_status,bench_symbol_cycles,19656
gondomar_doppler_status,cell_area_um2,4192.54
gondomar_doppler_status,core_area_um2,108854
gondomar_doppler_status,die_area_um2,108854
gondomar_doppler_status,excepted_endpoints,8
gondomar_doppler_status,exceptions,10
gondomar_doppler_status,hold_slack_ns,0.005598
gondomar_doppler_status,max_delays_ns,0.904
gondomar_doppler_status,period_ns,0.904
gondomar_doppler_status,power_mw,305.998
gondomar_doppler_status,setup_slack_ns,0.033985
gondomar_doppler_status,synth_cells,16382
gondomar_doppler_status,timed_endpoints,27426
gondomar_doppler_status,wire_length_um,347244
gondomar_start_guard,bench_symbol_cycles,19656
gondomar_start_guard,cell_area_um2,4278.97
gondomar_start_guard,core_area_um2,108854
gondomar_start_guard,die_area_um2,108854
gondomar_start_guard,excepted_endpoints,8
gondomar_start_guard,exceptions,10
gondomar_start_guard,hold_slack_ns,0.008945
gondomar_start_guard,max_delays_ns,0.904
gondomar_start_guard,period_ns,0.904
gondomar_start_guard,power_mw,305.55
gondomar_start_guard,setup_slack_ns,0.041341
gondomar_start_guard,synth_cells,16383
gondomar_start_guard,timed_endpoints,27430
gondomar_start_guard,wire_length_um,348055
