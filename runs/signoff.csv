name,figure,value
coulee_vtx,bench_busy_end_ns,21876.3
coulee_vtx,bench_busy_start_ns,3211.51
coulee_vtx,bench_cycles_per_pair,50
coulee_vtx,bench_cycles_per_pair_alternate,50
coulee_vtx,bench_cycles_per_pair_pairs1,50
coulee_vtx,bench_cycles_per_pair_pairs3,50
coulee_vtx,bench_idle_end_ns,31997.4
coulee_vtx,bench_idle_start_ns,25331.4
coulee_vtx,cell_area_um2,6647.28
coulee_vtx,core_area_um2,140931
coulee_vtx,die_area_um2,142572
coulee_vtx,excepted_endpoints,314
coulee_vtx,exceptions,14
coulee_vtx,hold_slack_ns,0.015561
coulee_vtx,max_delays_ns,1.111
coulee_vtx,period_ns,1.111
coulee_vtx,power_mw,131.649
coulee_vtx,setup_slack_ns,0.04059
coulee_vtx,synth_cells,23709
coulee_vtx,timed_endpoints,45658
coulee_vtx,wire_length_um,442626
coulee_vtx_1100,bench_busy_end_ns,17912.3
coulee_vtx_1100,bench_busy_start_ns,2649.34
coulee_vtx_1100,bench_cycles_per_pair,50.27
coulee_vtx_1100,bench_idle_end_ns,26346.9
coulee_vtx_1100,bench_idle_start_ns,20892.9
coulee_vtx_1100,cell_area_um2,6773.81
coulee_vtx_1100,core_area_um2,140931
coulee_vtx_1100,die_area_um2,142572
coulee_vtx_1100,excepted_endpoints,314
coulee_vtx_1100,exceptions,14
coulee_vtx_1100,hold_slack_ns,0.014632
coulee_vtx_1100,max_delays_ns,2.02
coulee_vtx_1100,period_ns,0.909
coulee_vtx_1100,power_mw,159.39
coulee_vtx_1100,setup_slack_ns,0.027141
coulee_vtx_1100,synth_cells,24042
coulee_vtx_1100,timed_endpoints,46100
coulee_vtx_1100,wire_length_um,446448
coulee_vtx_compact,bench_busy_end_ns,21876.3
coulee_vtx_compact,bench_busy_start_ns,3211.51
coulee_vtx_compact,bench_cycles_per_pair,50
coulee_vtx_compact,bench_cycles_per_pair_alternate,50
coulee_vtx_compact,bench_cycles_per_pair_pairs1,50
coulee_vtx_compact,bench_cycles_per_pair_pairs3,50
coulee_vtx_compact,bench_idle_end_ns,32064
coulee_vtx_compact,bench_idle_start_ns,25398
coulee_vtx_compact,cell_area_um2,6691.16
coulee_vtx_compact,core_area_um2,122668
coulee_vtx_compact,die_area_um2,124201
coulee_vtx_compact,excepted_endpoints,314
coulee_vtx_compact,exceptions,14
coulee_vtx_compact,hold_slack_ns,0.012669
coulee_vtx_compact,max_delays_ns,1.111
coulee_vtx_compact,period_ns,1.111
coulee_vtx_compact,power_mw,130.454
coulee_vtx_compact,setup_slack_ns,0.048547
coulee_vtx_compact,synth_cells,24163
coulee_vtx_compact,timed_endpoints,46240
coulee_vtx_compact,wire_length_um,436553
coulee_vtx_compact_eco,bench_busy_end_ns,21876.3
coulee_vtx_compact_eco,bench_busy_start_ns,3211.51
coulee_vtx_compact_eco,bench_cycles_per_pair,50
coulee_vtx_compact_eco,bench_idle_end_ns,32064
coulee_vtx_compact_eco,bench_idle_start_ns,25398
coulee_vtx_compact_eco,cell_area_um2,6691.16
coulee_vtx_compact_eco,core_area_um2,122668
coulee_vtx_compact_eco,die_area_um2,124201
coulee_vtx_compact_eco,excepted_endpoints,314
coulee_vtx_compact_eco,exceptions,14
coulee_vtx_compact_eco,hold_slack_ns,0.012669
coulee_vtx_compact_eco,max_delays_ns,1.111
coulee_vtx_compact_eco,period_ns,1.111
coulee_vtx_compact_eco,power_mw,130.458
coulee_vtx_compact_eco,setup_slack_ns,0.048491
coulee_vtx_compact_eco,synth_cells,24153
coulee_vtx_compact_eco,timed_endpoints,46242
coulee_vtx_compact_eco,wire_length_um,439756
coulee_vtx_eco,bench_busy_end_ns,21876.3
coulee_vtx_eco,bench_busy_start_ns,3211.51
coulee_vtx_eco,bench_cycles_per_pair,50
coulee_vtx_eco,bench_idle_end_ns,32064
coulee_vtx_eco,bench_idle_start_ns,25398
coulee_vtx_eco,cell_area_um2,6733.6
coulee_vtx_eco,core_area_um2,140931
coulee_vtx_eco,die_area_um2,142572
coulee_vtx_eco,excepted_endpoints,314
coulee_vtx_eco,exceptions,14
coulee_vtx_eco,hold_slack_ns,0.0118
coulee_vtx_eco,max_delays_ns,1.111
coulee_vtx_eco,period_ns,1.111
coulee_vtx_eco,power_mw,131.754
coulee_vtx_eco,setup_slack_ns,0.033048
coulee_vtx_eco,synth_cells,24154
coulee_vtx_eco,timed_endpoints,46100
coulee_vtx_eco,wire_length_um,449323
vtx_tile,bench_cycles_per_pair,399.9
vtx_tile,cell_area_um2,5841.19
vtx_tile,core_area_um2,10084.3
vtx_tile,die_area_um2,10550.2
vtx_tile,excepted_endpoints,0
vtx_tile,exceptions,4
vtx_tile,hold_slack_ns,0.014615
vtx_tile,period_ns,1.111
vtx_tile,power_mw,10.1552
vtx_tile,setup_slack_ns,0.030651
vtx_tile,synth_cells,26785
vtx_tile,timed_endpoints,35908
vtx_tile,wire_length_um,219986
vtx_tile_1100,bench_cycles_per_pair,399.9
vtx_tile_1100,cell_area_um2,5865.4
vtx_tile_1100,core_area_um2,10084.3
vtx_tile_1100,die_area_um2,10550.2
vtx_tile_1100,excepted_endpoints,0
vtx_tile_1100,exceptions,4
vtx_tile_1100,hold_slack_ns,0.014024
vtx_tile_1100,period_ns,0.909
vtx_tile_1100,power_mw,12.2414
vtx_tile_1100,setup_slack_ns,0.025472
vtx_tile_1100,synth_cells,26860
vtx_tile_1100,timed_endpoints,35908
vtx_tile_1100,wire_length_um,237120
vtx_tile_compact,bench_cycles_per_pair,399.9
vtx_tile_compact,cell_area_um2,5861.85
vtx_tile_compact,core_area_um2,8397.5
vtx_tile_compact,die_area_um2,8823.23
vtx_tile_compact,excepted_endpoints,0
vtx_tile_compact,exceptions,4
vtx_tile_compact,hold_slack_ns,0.013984
vtx_tile_compact,period_ns,1.111
vtx_tile_compact,power_mw,10.0072
vtx_tile_compact,setup_slack_ns,0.031481
vtx_tile_compact,synth_cells,26785
vtx_tile_compact,timed_endpoints,36004
vtx_tile_compact,wire_length_um,198151
