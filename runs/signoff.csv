name,figure,value
array,bench_elementary_units,4
array,bench_iteration_cycles,4751
array,cell_area_um2,3718.5
array,core_area_um2,296284
array,die_area_um2,298990
array,excepted_endpoints,284
array,exceptions,8
array,hold_slack_ns,0.007705
array,iteration_work,19004
array,max_delays_ns,1.176
array,period_ns,1.176
array,power_mw,527.785
array,setup_slack_ns,0.088985
array,synth_cells,14617
array,timed_endpoints,29396
array,wire_length_um,428951
array_1ghz,bench_elementary_units,4
array_1ghz,bench_iteration_cycles,4751
array_1ghz,cell_area_um2,3687.38
array_1ghz,core_area_um2,296284
array_1ghz,die_area_um2,298990
array_1ghz,excepted_endpoints,284
array_1ghz,exceptions,14
array_1ghz,hold_slack_ns,0.006764
array_1ghz,iteration_time_ns,4751
array_1ghz,iteration_work,19004
array_1ghz,max_delays_ns,2.176
array_1ghz,period_ns,1
array_1ghz,power_mw,582.762
array_1ghz,setup_slack_ns,0.02045
array_1ghz,synth_cells,14734
array_1ghz,timed_endpoints,29668
array_1ghz,wire_length_um,427172
array_eco,bench_elementary_units,4
array_eco,bench_iteration_cycles,4751
array_eco,cell_area_um2,3770.75
array_eco,core_area_um2,296284
array_eco,die_area_um2,298990
array_eco,excepted_endpoints,284
array_eco,exceptions,8
array_eco,hold_slack_ns,0.009047
array_eco,iteration_work,19004
array_eco,max_delays_ns,1.176
array_eco,period_ns,1.176
array_eco,power_mw,529.688
array_eco,setup_slack_ns,0.082129
array_eco,synth_cells,14617
array_eco,timed_endpoints,29668
array_eco,wire_length_um,428951
tile,bench_elementary_units,4
tile,bench_iteration_cycles,4663
tile,cell_area_um2,7513.89
tile,core_area_um2,31745.3
tile,die_area_um2,32530.5
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.007753
tile,iteration_work,18652
tile,period_ns,1.176
tile,power_mw,65.0812
tile,setup_slack_ns,0.120114
tile,synth_cells,44213
tile,timed_endpoints,45704
tile,wire_length_um,491272
tile_1ghz,bench_elementary_units,4
tile_1ghz,bench_iteration_cycles,4663
tile_1ghz,cell_area_um2,7544.77
tile_1ghz,core_area_um2,31745.3
tile_1ghz,die_area_um2,32530.5
tile_1ghz,excepted_endpoints,0
tile_1ghz,exceptions,2
tile_1ghz,hold_slack_ns,0.010195
tile_1ghz,iteration_time_ns,4663
tile_1ghz,iteration_work,18652
tile_1ghz,period_ns,1
tile_1ghz,power_mw,71.7279
tile_1ghz,setup_slack_ns,0.045347
tile_1ghz,synth_cells,44765
tile_1ghz,timed_endpoints,45704
tile_1ghz,wire_length_um,479858
tile_eco,bench_elementary_units,4
tile_eco,bench_iteration_cycles,4663
tile_eco,cell_area_um2,7513.89
tile_eco,core_area_um2,31745.3
tile_eco,die_area_um2,32530.5
tile_eco,excepted_endpoints,0
tile_eco,exceptions,2
tile_eco,hold_slack_ns,0.008403
tile_eco,iteration_work,18652
tile_eco,period_ns,1.176
tile_eco,power_mw,65.2849
tile_eco,setup_slack_ns,0.114398
tile_eco,synth_cells,44213
tile_eco,timed_endpoints,45704
tile_eco,wire_length_um,491272
