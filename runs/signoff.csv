name,figure,value
vtx_tile,bench_cycles_per_pair,399.9
vtx_tile,cell_area_um2,5841.19
vtx_tile,core_area_um2,10084.3
vtx_tile,die_area_um2,10550.2
vtx_tile,excepted_endpoints,0
vtx_tile,exceptions,4
vtx_tile,hold_slack_ns,0.014588
vtx_tile,period_ns,1.111
vtx_tile,power_mw,10.1978
vtx_tile,setup_slack_ns,0.075699
vtx_tile,synth_cells,26785
vtx_tile,timed_endpoints,35908
vtx_tile,wire_length_um,219986
