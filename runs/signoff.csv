name,figure,value
dgr_tile,cell_area_um2,2396.21
dgr_tile,core_area_um2,3441.42
dgr_tile,die_area_um2,3713.66
dgr_tile,excepted_endpoints,0
dgr_tile,exceptions,2
dgr_tile,hold_slack_ns,0.008307
dgr_tile,period_ns,0.943
dgr_tile,power_mw,6.64991
dgr_tile,setup_slack_ns,0.039621
dgr_tile,synth_cells,11376
dgr_tile,timed_endpoints,14848
dgr_tile,wire_length_um,71829.6
dgr_top,bench_cycles_per_visibility,105.19
dgr_top,cell_area_um2,2552.81
dgr_top,core_area_um2,9515.64
dgr_top,die_area_um2,100905
dgr_top,excepted_endpoints,612
dgr_top,exceptions,17
dgr_top,hold_slack_ns,0.010798
dgr_top,max_delays_ns,15.943
dgr_top,period_ns,0.943
dgr_top,power_mw,155.896
dgr_top,setup_slack_ns,0.118342
dgr_top,synth_cells,10882
dgr_top,timed_endpoints,21542
dgr_top,wire_length_um,484584
