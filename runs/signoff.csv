name,figure,value
kfd_refine,bench_tile_cycles,885
kfd_refine,cell_area_um2,6949.7
kfd_refine,core_area_um2,27656.8
kfd_refine,die_area_um2,28462
kfd_refine,excepted_endpoints,0
kfd_refine,exceptions,2
kfd_refine,hold_slack_ns,-0.00062
kfd_refine,period_ns,0.943
kfd_refine,power_mw,69.9972
kfd_refine,setup_slack_ns,0.007682
kfd_refine,synth_cells,32681
kfd_refine,timed_endpoints,44406
kfd_refine,wire_length_um,443352
kfd_screen,bench_tile_cycles,885
kfd_screen,cell_area_um2,6620.95
kfd_screen,core_area_um2,32515.9
kfd_screen,die_area_um2,33300.1
kfd_screen,excepted_endpoints,0
kfd_screen,exceptions,2
kfd_screen,hold_slack_ns,0.005968
kfd_screen,period_ns,0.943
kfd_screen,power_mw,86.9156
kfd_screen,setup_slack_ns,0.009261
kfd_screen,synth_cells,34297
kfd_screen,timed_endpoints,40252
kfd_screen,wire_length_um,390686
kfd_screen_eco,bench_tile_cycles,852
kfd_screen_eco,cell_area_um2,6624.09
kfd_screen_eco,core_area_um2,32515.9
kfd_screen_eco,die_area_um2,33300.1
kfd_screen_eco,excepted_endpoints,0
kfd_screen_eco,exceptions,2
kfd_screen_eco,hold_slack_ns,0.006385
kfd_screen_eco,period_ns,0.943
kfd_screen_eco,power_mw,86.8961
kfd_screen_eco,setup_slack_ns,0.009875
kfd_screen_eco,synth_cells,34361
kfd_screen_eco,timed_endpoints,40252
kfd_screen_eco,wire_length_um,392798
kfd_top,bench_tile_cycles,882
kfd_top,cell_area_um2,3334.14
kfd_top,core_area_um2,208355
kfd_top,die_area_um2,208355
kfd_top,excepted_endpoints,2542
kfd_top,exceptions,10
kfd_top,hold_slack_ns,-0.005435
kfd_top,max_delays_ns,10.943
kfd_top,period_ns,0.943
kfd_top,power_mw,442.128
kfd_top,setup_slack_ns,0.016691
kfd_top,synth_cells,14887
kfd_top,timed_endpoints,20343
kfd_top,wire_length_um,367435
kfd_top_eco,bench_tile_cycles,848
kfd_top_eco,cell_area_um2,3334.14
kfd_top_eco,core_area_um2,208355
kfd_top_eco,die_area_um2,208355
kfd_top_eco,excepted_endpoints,2542
kfd_top_eco,exceptions,10
kfd_top_eco,hold_slack_ns,-0.005435
kfd_top_eco,max_delays_ns,10.943
kfd_top_eco,period_ns,0.943
kfd_top_eco,power_mw,442.014
kfd_top_eco,setup_slack_ns,0.016691
kfd_top_eco,synth_cells,14887
kfd_top_eco,timed_endpoints,20343
kfd_top_eco,wire_length_um,367435
