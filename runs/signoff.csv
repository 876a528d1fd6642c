name,figure,value
cluster,bench_cycles,3714
cluster,bench_reload_cycles,1536
cluster,bench_tile_bits_per_cycle,256
cluster,cell_area_um2,1621.7
cluster,core_area_um2,59395.4
cluster,die_area_um2,60000
cluster,excepted_endpoints,680
cluster,exceptions,30
cluster,hold_slack_ns,0.010258
cluster,max_delays_ns,0.909
cluster,period_ns,0.909
cluster,power_mw,32.3496
cluster,setup_slack_ns,0.119624
cluster,synth_cells,6413
cluster,timed_endpoints,18822
cluster,wire_length_um,76636.3
tile,bench_cycles,3714
tile,bench_reload_cycles,1536
tile,bench_tile_bits_per_cycle,256
tile,cell_area_um2,2766.28
tile,core_area_um2,4928.04
tile,die_area_um2,5080.84
tile,excepted_endpoints,0
tile,exceptions,1
tile,hold_slack_ns,0.009798
tile,period_ns,0.909
tile,power_mw,3.25796
tile,setup_slack_ns,0.032666
tile,synth_cells,10729
tile,timed_endpoints,25767
tile,wire_length_um,91869.2
