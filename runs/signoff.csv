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
