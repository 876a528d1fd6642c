name,figure,value
cluster,bench_cycles,3714
cluster,bench_reload_cycles,1536
cluster,bench_tile_bits_per_cycle,256
cluster,cell_area_um2,1514.25
cluster,core_area_um2,59395.4
cluster,die_area_um2,60000
cluster,excepted_endpoints,680
cluster,exceptions,30
cluster,hold_slack_ns,0.009366
cluster,max_delays_ns,0.909
cluster,period_ns,0.909
cluster,power_mw,30.9601
cluster,setup_slack_ns,0.063364
cluster,synth_cells,6418
cluster,timed_endpoints,18828
cluster,wire_length_um,78317.7
cluster_1200,bench_cycles,3813
cluster_1200,bench_reload_cycles,1536
cluster_1200,bench_tile_bits_per_cycle,256
cluster_1200,cell_area_um2,1477.71
cluster_1200,core_area_um2,59395.4
cluster_1200,die_area_um2,60000
cluster_1200,excepted_endpoints,686
cluster_1200,exceptions,30
cluster_1200,hold_slack_ns,0.011245
cluster_1200,max_delays_ns,0.833
cluster_1200,period_ns,0.833
cluster_1200,power_mw,33.3554
cluster_1200,setup_slack_ns,0.033459
cluster_1200,synth_cells,6463
cluster_1200,timed_endpoints,18846
cluster_1200,wire_length_um,77293.6
cluster_crossing,bench_cycles,3813
cluster_crossing,bench_reload_cycles,1536
cluster_crossing,bench_tile_bits_per_cycle,256
cluster_crossing,cell_area_um2,1438.08
cluster_crossing,core_area_um2,59395.4
cluster_crossing,die_area_um2,60000
cluster_crossing,excepted_endpoints,686
cluster_crossing,exceptions,30
cluster_crossing,hold_slack_ns,0.003877
cluster_crossing,max_delays_ns,0.833
cluster_crossing,period_ns,0.833
cluster_crossing,power_mw,34.1686
cluster_crossing,setup_slack_ns,0.089121
cluster_crossing,synth_cells,6456
cluster_crossing,timed_endpoints,19032
cluster_crossing,wire_length_um,85546.2
cluster_eco,bench_cycles,3714
cluster_eco,bench_reload_cycles,1536
cluster_eco,bench_tile_bits_per_cycle,256
cluster_eco,cell_area_um2,1514.72
cluster_eco,core_area_um2,59395.4
cluster_eco,die_area_um2,60000
cluster_eco,excepted_endpoints,680
cluster_eco,exceptions,30
cluster_eco,hold_slack_ns,0.009622
cluster_eco,max_delays_ns,0.909
cluster_eco,period_ns,0.909
cluster_eco,power_mw,30.9617
cluster_eco,setup_slack_ns,0.063194
cluster_eco,synth_cells,6421
cluster_eco,timed_endpoints,18840
cluster_eco,wire_length_um,78598.8
cluster_handshake,bench_cycles,3813
cluster_handshake,bench_reload_cycles,1536
cluster_handshake,bench_tile_bits_per_cycle,256
cluster_handshake,cell_area_um2,1438.08
cluster_handshake,core_area_um2,59395.4
cluster_handshake,die_area_um2,60000
cluster_handshake,excepted_endpoints,692
cluster_handshake,exceptions,30
cluster_handshake,hold_slack_ns,0.003877
cluster_handshake,max_delays_ns,0.833
cluster_handshake,period_ns,0.833
cluster_handshake,power_mw,34.1689
cluster_handshake,setup_slack_ns,0.089336
cluster_handshake,synth_cells,6471
cluster_handshake,timed_endpoints,19035
cluster_handshake,wire_length_um,85613.6
cluster_hold,bench_cycles,3813
cluster_hold,bench_reload_cycles,1536
cluster_hold,bench_tile_bits_per_cycle,256
cluster_hold,cell_area_um2,1438.08
cluster_hold,core_area_um2,59395.4
cluster_hold,die_area_um2,60000
cluster_hold,excepted_endpoints,698
cluster_hold,exceptions,30
cluster_hold,hold_slack_ns,0.003877
cluster_hold,max_delays_ns,0.833
cluster_hold,period_ns,0.833
cluster_hold,power_mw,34.1695
cluster_hold,setup_slack_ns,0.090897
cluster_hold,synth_cells,6469
cluster_hold,timed_endpoints,19047
cluster_hold,wire_length_um,86038.8
cluster_metal,bench_cycles,3813
cluster_metal,bench_reload_cycles,1536
cluster_metal,bench_tile_bits_per_cycle,256
cluster_metal,cell_area_um2,1521.86
cluster_metal,core_area_um2,59395.4
cluster_metal,die_area_um2,60000
cluster_metal,excepted_endpoints,686
cluster_metal,exceptions,30
cluster_metal,hold_slack_ns,0.007063
cluster_metal,max_delays_ns,0.833
cluster_metal,period_ns,0.833
cluster_metal,power_mw,34.2659
cluster_metal,setup_slack_ns,0.063803
cluster_metal,synth_cells,6437
cluster_metal,timed_endpoints,18981
cluster_metal,wire_length_um,77899.2
cluster_recovery,bench_cycles,3813
cluster_recovery,bench_reload_cycles,1536
cluster_recovery,bench_tile_bits_per_cycle,256
cluster_recovery,cell_area_um2,1438.08
cluster_recovery,core_area_um2,59395.4
cluster_recovery,die_area_um2,60000
cluster_recovery,excepted_endpoints,686
cluster_recovery,exceptions,30
cluster_recovery,hold_slack_ns,0.003877
cluster_recovery,max_delays_ns,0.833
cluster_recovery,period_ns,0.833
cluster_recovery,power_mw,34.1671
cluster_recovery,setup_slack_ns,0.088866
cluster_recovery,synth_cells,6443
cluster_recovery,timed_endpoints,19017
cluster_recovery,wire_length_um,85374.8
cluster_spares,bench_cycles,3813
cluster_spares,bench_reload_cycles,1536
cluster_spares,bench_tile_bits_per_cycle,256
cluster_spares,cell_area_um2,1521.86
cluster_spares,core_area_um2,59395.4
cluster_spares,die_area_um2,60000
cluster_spares,excepted_endpoints,686
cluster_spares,exceptions,30
cluster_spares,hold_slack_ns,0.007056
cluster_spares,max_delays_ns,0.833
cluster_spares,period_ns,0.833
cluster_spares,power_mw,34.2659
cluster_spares,setup_slack_ns,0.064371
cluster_spares,synth_cells,6463
cluster_spares,timed_endpoints,18981
cluster_spares,wire_length_um,77880.6
tile,bench_cycles,3714
tile,bench_reload_cycles,1536
tile,bench_tile_bits_per_cycle,256
tile,cell_area_um2,2687.55
tile,core_area_um2,4928.04
tile,die_area_um2,5080.84
tile,excepted_endpoints,0
tile,exceptions,1
tile,hold_slack_ns,0.01344
tile,period_ns,0.909
tile,power_mw,3.22033
tile,setup_slack_ns,0.036235
tile,synth_cells,10729
tile,timed_endpoints,25767
tile,wire_length_um,95946.1
tile_1200,bench_cycles,3813
tile_1200,bench_reload_cycles,1536
tile_1200,bench_tile_bits_per_cycle,256
tile_1200,cell_area_um2,2692.52
tile_1200,core_area_um2,4928.04
tile_1200,die_area_um2,5080.84
tile_1200,excepted_endpoints,0
tile_1200,exceptions,1
tile_1200,hold_slack_ns,0.012244
tile_1200,period_ns,0.833
tile_1200,power_mw,3.47046
tile_1200,setup_slack_ns,0.033751
tile_1200,synth_cells,10732
tile_1200,timed_endpoints,25767
tile_1200,wire_length_um,96799.1
tile_spares,bench_cycles,3813
tile_spares,bench_reload_cycles,1536
tile_spares,bench_tile_bits_per_cycle,256
tile_spares,cell_area_um2,2729.52
tile_spares,core_area_um2,4928.04
tile_spares,die_area_um2,5080.84
tile_spares,excepted_endpoints,0
tile_spares,exceptions,1
tile_spares,hold_slack_ns,0.011163
tile_spares,period_ns,0.833
tile_spares,power_mw,3.54224
tile_spares,setup_slack_ns,0.032775
tile_spares,synth_cells,10732
tile_spares,timed_endpoints,25863
tile_spares,wire_length_um,97540.3
