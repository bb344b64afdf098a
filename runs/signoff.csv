name,figure,value
gridder_frontend,bench_core_cycles_per_visibility,16
gridder_frontend,bench_drain_fabric_cycles,768
gridder_frontend,bench_fill_core_cycles,55
gridder_frontend,cell_area_um2,4028.54
gridder_frontend,core_area_um2,10315.6
gridder_frontend,die_area_um2,11267.4
gridder_frontend,excepted_endpoints,172
gridder_frontend,exceptions,6
gridder_frontend,hold_slack_ns,-0.047019
gridder_frontend,max_delays_ns,0.888
gridder_frontend,period_ns,0.8888
gridder_frontend,power_mw,17.9694
gridder_frontend,setup_slack_ns,0.011457
gridder_frontend,synth_cells,25581
gridder_frontend,timed_endpoints,13312
gridder_frontend,wire_length_um,163885
gridder_tile,bench_core_cycles_per_visibility,16
gridder_tile,bench_drain_fabric_cycles,768
gridder_tile,bench_fill_core_cycles,55
gridder_tile,cell_area_um2,2866.76
gridder_tile,core_area_um2,8230.12
gridder_tile,die_area_um2,9032.6
gridder_tile,excepted_endpoints,0
gridder_tile,exceptions,2
gridder_tile,hold_slack_ns,0.006748
gridder_tile,period_ns,0.8888
gridder_tile,power_mw,61.4806
gridder_tile,setup_slack_ns,0.006399
gridder_tile,synth_cells,18569
gridder_tile,timed_endpoints,9378
gridder_tile,wire_length_um,105549
