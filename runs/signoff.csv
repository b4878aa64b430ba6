name,figure,value
nautical_cc,bench_cycles,5354
nautical_cc,bench_latency_cycles,133
nautical_cc,bench_quadrant_latency_cycles,133
nautical_cc,bench_quadrant_tile_interval_cycles,16
nautical_cc,bench_tile_interval_cycles,16
nautical_cc,cell_area_um2,16637.6
nautical_cc,cell_power_mw,44.3588
nautical_cc,core_area_um2,35022.7
nautical_cc,die_area_um2,36657.6
nautical_cc,excepted_endpoints,408
nautical_cc,exceptions,17
nautical_cc,hold_slack_ns,0.003862
nautical_cc,max_delays_ns,0.9
nautical_cc,period_ns,0.909
nautical_cc,power_mw,119.047
nautical_cc,setup_slack_ns,0.038525
nautical_cc,synth_cells,102500
nautical_cc,timed_endpoints,85124
nautical_cc,wire_length_um,644046
nautical_cc_1200,bench_cycles,5386
nautical_cc_1200,bench_latency_cycles,133
nautical_cc_1200,bench_quadrant_latency_cycles,133
nautical_cc_1200,bench_quadrant_tile_interval_cycles,16
nautical_cc_1200,bench_tile_interval_cycles,16
nautical_cc_1200,bench_weighted_latency_cycles,133
nautical_cc_1200,bench_weighted_tile_interval_cycles,16
nautical_cc_1200,bench_weights_cycles,3157
nautical_cc_1200,cell_area_um2,17140.9
nautical_cc_1200,cell_power_mw,47.2838
nautical_cc_1200,core_area_um2,36124.5
nautical_cc_1200,die_area_um2,37784.6
nautical_cc_1200,excepted_endpoints,472
nautical_cc_1200,exceptions,17
nautical_cc_1200,hold_slack_ns,0.005934
nautical_cc_1200,max_delays_ns,0.8
nautical_cc_1200,period_ns,0.833
nautical_cc_1200,power_mw,126.706
nautical_cc_1200,setup_slack_ns,0.029241
nautical_cc_1200,synth_cells,108858
nautical_cc_1200,timed_endpoints,85512
nautical_cc_1200,wire_length_um,671925
nautical_cc_eco,bench_cycles,5354
nautical_cc_eco,bench_latency_cycles,133
nautical_cc_eco,bench_quadrant_latency_cycles,133
nautical_cc_eco,bench_quadrant_tile_interval_cycles,16
nautical_cc_eco,bench_tile_interval_cycles,16
nautical_cc_eco,bench_weighted_latency_cycles,133
nautical_cc_eco,bench_weighted_tile_interval_cycles,16
nautical_cc_eco,bench_weights_cycles,3124
nautical_cc_eco,cell_area_um2,16889.6
nautical_cc_eco,cell_power_mw,43.3318
nautical_cc_eco,core_area_um2,35022.7
nautical_cc_eco,die_area_um2,36657.6
nautical_cc_eco,eco_cells_changed,3845
nautical_cc_eco,excepted_endpoints,472
nautical_cc_eco,exceptions,17
nautical_cc_eco,hold_slack_ns,0.00386
nautical_cc_eco,max_delays_ns,0.9
nautical_cc_eco,period_ns,0.909
nautical_cc_eco,power_mw,116.55
nautical_cc_eco,setup_slack_ns,0.02265
nautical_cc_eco,synth_cells,103379
nautical_cc_eco,timed_endpoints,85500
nautical_cc_eco,wire_length_um,676349
nautical_cc_lanes4,bench_cycles,5354
nautical_cc_lanes4,bench_latency_cycles,133
nautical_cc_lanes4,bench_quadrant_latency_cycles,133
nautical_cc_lanes4,bench_quadrant_tile_interval_cycles,16
nautical_cc_lanes4,bench_tile_interval_cycles,16
nautical_cc_lanes4,bench_weighted_latency_cycles,133
nautical_cc_lanes4,bench_weighted_tile_interval_cycles,16
nautical_cc_lanes4,bench_weights_cycles,3124
nautical_cc_lanes4,cell_area_um2,19520.5
nautical_cc_lanes4,cell_power_mw,50.6812
nautical_cc_lanes4,core_area_um2,40662.5
nautical_cc_lanes4,die_area_um2,42422.7
nautical_cc_lanes4,excepted_endpoints,476
nautical_cc_lanes4,exceptions,17
nautical_cc_lanes4,hold_slack_ns,0.002423
nautical_cc_lanes4,max_delays_ns,0.9
nautical_cc_lanes4,period_ns,0.909
nautical_cc_lanes4,power_mw,127.404
nautical_cc_lanes4,setup_slack_ns,0.029928
nautical_cc_lanes4,synth_cells,122031
nautical_cc_lanes4,timed_endpoints,98484
nautical_cc_lanes4,wire_length_um,781669
nautical_cc_metal,bench_cycles,5354
nautical_cc_metal,bench_latency_cycles,133
nautical_cc_metal,bench_quadrant_latency_cycles,133
nautical_cc_metal,bench_quadrant_tile_interval_cycles,16
nautical_cc_metal,bench_saturation_cycles,11629
nautical_cc_metal,bench_tile_interval_cycles,16
nautical_cc_metal,bench_weighted_latency_cycles,133
nautical_cc_metal,bench_weighted_tile_interval_cycles,16
nautical_cc_metal,bench_weights_cycles,3124
nautical_cc_metal,cell_area_um2,16889.6
nautical_cc_metal,cell_power_mw,43.3322
nautical_cc_metal,core_area_um2,35022.7
nautical_cc_metal,die_area_um2,36657.6
nautical_cc_metal,excepted_endpoints,472
nautical_cc_metal,exceptions,17
nautical_cc_metal,hold_slack_ns,0.00386
nautical_cc_metal,max_delays_ns,0.9
nautical_cc_metal,period_ns,0.909
nautical_cc_metal,power_mw,116.551
nautical_cc_metal,setup_slack_ns,0.02265
nautical_cc_metal,synth_cells,102510
nautical_cc_metal,timed_endpoints,85500
nautical_cc_metal,wire_length_um,676571
nautical_cc_tall,bench_cycles,5354
nautical_cc_tall,bench_latency_cycles,133
nautical_cc_tall,bench_quadrant_latency_cycles,133
nautical_cc_tall,bench_quadrant_tile_interval_cycles,16
nautical_cc_tall,bench_tile_interval_cycles,16
nautical_cc_tall,bench_weighted_latency_cycles,133
nautical_cc_tall,bench_weighted_tile_interval_cycles,16
nautical_cc_tall,bench_weights_cycles,3124
nautical_cc_tall,cell_area_um2,16938.4
nautical_cc_tall,cell_power_mw,42.7717
nautical_cc_tall,core_area_um2,35345.2
nautical_cc_tall,die_area_um2,36971.1
nautical_cc_tall,excepted_endpoints,472
nautical_cc_tall,exceptions,17
nautical_cc_tall,hold_slack_ns,0.009031
nautical_cc_tall,max_delays_ns,0.9
nautical_cc_tall,period_ns,0.909
nautical_cc_tall,power_mw,116.104
nautical_cc_tall,setup_slack_ns,0.026097
nautical_cc_tall,synth_cells,103379
nautical_cc_tall,timed_endpoints,85508
nautical_cc_tall,wire_length_um,719281
