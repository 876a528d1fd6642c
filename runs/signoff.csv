name,figure,value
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
