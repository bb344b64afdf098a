name,figure,value
gridder_frontend,bench_core_cycles_per_visibility,16
gridder_frontend,bench_drain_fabric_cycles,768
gridder_frontend,bench_fill_core_cycles,55
gridder_frontend,cell_area_um2,4169.25
gridder_frontend,core_area_um2,10190.6
gridder_frontend,die_area_um2,11138.7
gridder_frontend,excepted_endpoints,172
gridder_frontend,exceptions,6
gridder_frontend,hold_slack_ns,0.008122
gridder_frontend,max_delays_ns,0.888
gridder_frontend,period_ns,0.8888
gridder_frontend,power_mw,18.1614
gridder_frontend,setup_slack_ns,0.005028
gridder_frontend,synth_cells,25462
gridder_frontend,timed_endpoints,13312
gridder_frontend,wire_length_um,165848
gridder_tile,bench_core_cycles_per_visibility,16
gridder_tile,bench_drain_fabric_cycles,768
gridder_tile,bench_fill_core_cycles,55
gridder_tile,cell_area_um2,2723.69
gridder_tile,core_area_um2,8151.74
gridder_tile,die_area_um2,8950.49
gridder_tile,excepted_endpoints,0
gridder_tile,exceptions,2
gridder_tile,hold_slack_ns,0.010469
gridder_tile,period_ns,0.8888
gridder_tile,power_mw,61.1904
gridder_tile,setup_slack_ns,0.007951
gridder_tile,synth_cells,18156
gridder_tile,timed_endpoints,9378
gridder_tile,wire_length_um,103929
gridder_top,bench_core_cycles_per_visibility,16
gridder_top,bench_drain_fabric_cycles,768
gridder_top,bench_fill_core_cycles,55
gridder_top,cell_area_um2,1755.46
gridder_top,core_area_um2,76179.9
gridder_top,die_area_um2,78634
gridder_top,excepted_endpoints,483
gridder_top,exceptions,11
gridder_top,hold_slack_ns,0.012803
gridder_top,max_delays_ns,2.664
gridder_top,period_ns,1
gridder_top,power_mw,303.01
gridder_top,setup_slack_ns,0.008621
gridder_top,synth_cells,7252
gridder_top,timed_endpoints,12006
gridder_top,wire_length_um,244576
