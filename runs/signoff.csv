name,figure,value
dgr_tile,cell_area_um2,2410.67
dgr_tile,core_area_um2,3461.47
dgr_tile,die_area_um2,3721.92
dgr_tile,excepted_endpoints,0
dgr_tile,exceptions,2
dgr_tile,hold_slack_ns,0.00849
dgr_tile,period_ns,0.943
dgr_tile,power_mw,6.62801
dgr_tile,setup_slack_ns,0.038297
dgr_tile,synth_cells,11480
dgr_tile,timed_endpoints,14848
dgr_tile,wire_length_um,68213.7
dgr_tile_g1120,cell_area_um2,2441.07
dgr_tile_g1120,core_area_um2,3461.47
dgr_tile_g1120,die_area_um2,3721.92
dgr_tile_g1120,excepted_endpoints,0
dgr_tile_g1120,exceptions,2
dgr_tile_g1120,hold_slack_ns,0.008419
dgr_tile_g1120,period_ns,0.893
dgr_tile_g1120,power_mw,7.13287
dgr_tile_g1120,setup_slack_ns,0.036118
dgr_tile_g1120,synth_cells,11680
dgr_tile_g1120,timed_endpoints,14848
dgr_tile_g1120,wire_length_um,69020.3
dgr_tile_spare,cell_area_um2,2451.98
dgr_tile_spare,core_area_um2,3461.47
dgr_tile_spare,die_area_um2,3721.92
dgr_tile_spare,excepted_endpoints,0
dgr_tile_spare,exceptions,2
dgr_tile_spare,hold_slack_ns,0.008932
dgr_tile_spare,period_ns,0.893
dgr_tile_spare,power_mw,7.16336
dgr_tile_spare,setup_slack_ns,0.030615
dgr_tile_spare,synth_cells,11680
dgr_tile_spare,timed_endpoints,14866
dgr_tile_spare,wire_length_um,70211.7
dgr_top,bench_cycles_per_visibility,128
dgr_top,cell_area_um2,2632.01
dgr_top,core_area_um2,7708.08
dgr_top,die_area_um2,94732
dgr_top,excepted_endpoints,612
dgr_top,exceptions,17
dgr_top,hold_slack_ns,0.009307
dgr_top,max_delays_ns,15.943
dgr_top,period_ns,0.943
dgr_top,power_mw,155.475
dgr_top,setup_slack_ns,0.038414
dgr_top,synth_cells,10863
dgr_top,timed_endpoints,21542
dgr_top,wire_length_um,486368
dgr_top_eco1,bench_cycles_per_visibility,128
dgr_top_eco1,cell_area_um2,2650.61
dgr_top_eco1,core_area_um2,7708.08
dgr_top_eco1,die_area_um2,94732
dgr_top_eco1,excepted_endpoints,612
dgr_top_eco1,exceptions,17
dgr_top_eco1,hold_slack_ns,0.009342
dgr_top_eco1,max_delays_ns,15.943
dgr_top_eco1,period_ns,0.943
dgr_top_eco1,power_mw,155.503
dgr_top_eco1,setup_slack_ns,0.032953
dgr_top_eco1,synth_cells,10931
dgr_top_eco1,timed_endpoints,21606
dgr_top_eco1,wire_length_um,488023
dgr_top_eco2,bench_cycles_per_visibility,128
dgr_top_eco2,cell_area_um2,2711.3
dgr_top_eco2,core_area_um2,7708.08
dgr_top_eco2,die_area_um2,94732
dgr_top_eco2,excepted_endpoints,616
dgr_top_eco2,exceptions,17
dgr_top_eco2,hold_slack_ns,0.008348
dgr_top_eco2,max_delays_ns,15.893
dgr_top_eco2,period_ns,0.893
dgr_top_eco2,power_mw,165.773
dgr_top_eco2,setup_slack_ns,0.07583
dgr_top_eco2,synth_cells,10926
dgr_top_eco2,timed_endpoints,21652
dgr_top_eco2,wire_length_um,486260
dgr_top_eco3,bench_cycles_per_visibility,128
dgr_top_eco3,cell_area_um2,2711.3
dgr_top_eco3,core_area_um2,7708.08
dgr_top_eco3,die_area_um2,94732
dgr_top_eco3,excepted_endpoints,616
dgr_top_eco3,exceptions,17
dgr_top_eco3,hold_slack_ns,0.008348
dgr_top_eco3,max_delays_ns,15.893
dgr_top_eco3,period_ns,0.893
dgr_top_eco3,power_mw,165.776
dgr_top_eco3,setup_slack_ns,0.061388
dgr_top_eco3,synth_cells,11059
dgr_top_eco3,timed_endpoints,21668
dgr_top_eco3,wire_length_um,488354
dgr_top_g1120,bench_cycles_per_visibility,128
dgr_top_g1120,cell_area_um2,2664.29
dgr_top_g1120,core_area_um2,7708.08
dgr_top_g1120,die_area_um2,94732
dgr_top_g1120,excepted_endpoints,612
dgr_top_g1120,exceptions,17
dgr_top_g1120,hold_slack_ns,0.007678
dgr_top_g1120,max_delays_ns,15.893
dgr_top_g1120,period_ns,0.893
dgr_top_g1120,power_mw,165.197
dgr_top_g1120,setup_slack_ns,0.088037
dgr_top_g1120,synth_cells,10900
dgr_top_g1120,timed_endpoints,21606
dgr_top_g1120,wire_length_um,487037
dgr_top_spare,bench_cycles_per_visibility,128
dgr_top_spare,cell_area_um2,2711.3
dgr_top_spare,core_area_um2,7708.08
dgr_top_spare,die_area_um2,94732
dgr_top_spare,excepted_endpoints,612
dgr_top_spare,exceptions,17
dgr_top_spare,hold_slack_ns,0.008352
dgr_top_spare,max_delays_ns,15.893
dgr_top_spare,period_ns,0.893
dgr_top_spare,power_mw,165.773
dgr_top_spare,setup_slack_ns,0.075838
dgr_top_spare,synth_cells,10900
dgr_top_spare,timed_endpoints,21650
dgr_top_spare,wire_length_um,486106
