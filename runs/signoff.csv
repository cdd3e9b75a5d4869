name,figure,value
warp,bench_fill_margin_cycles,39
warp,bench_narrow1_pix_cycles_per_pixel,1
warp,bench_narrow2_pix_cycles_per_pixel,1
warp,bench_pix_cycles_per_pixel,1
warp,cell_area_um2,1.04214e+06
warp,core_area_um2,2.45062e+06
warp,die_area_um2,2.51976e+06
warp,excepted_endpoints,2976
warp,exceptions,12
warp,hold_slack_ns,0.024266
warp,max_delays_ns,7
warp,period_ns,7.326
warp,power_mw,32.6416
warp,setup_slack_ns,0.05925
warp,synth_cells,49587
warp,timed_endpoints,34766
warp,wire_length_um,3.49137e+06
