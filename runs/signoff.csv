name,figure,value
radar_detector,bench_array_idle_cycles,324
radar_detector,bench_dropped_beats,0
radar_detector,bench_ingress_beats,5530
radar_detector,bench_window_end_ns,182883
radar_detector,bench_window_start_ns,92893
radar_detector,cell_area_um2,22672.3
radar_detector,core_area_um2,68612.3
radar_detector,die_area_um2,71029.1
radar_detector,excepted_endpoints,278
radar_detector,exceptions,13
radar_detector,hold_slack_ns,0.003282
radar_detector,max_delays_ns,16
radar_detector,period_ns,1
radar_detector,power_mw,116.199
radar_detector,setup_slack_ns,0.011335
radar_detector,synth_cells,139700
radar_detector,timed_endpoints,132090
radar_detector,wire_length_um,1.10185e+06
radar_detector-eco,bench_array_idle_cycles,324
radar_detector-eco,bench_dropped_beats,0
radar_detector-eco,bench_ingress_beats,5530
radar_detector-eco,bench_window_end_ns,182883
radar_detector-eco,bench_window_start_ns,92893
radar_detector-eco,cell_area_um2,22524.2
radar_detector-eco,core_area_um2,68612.3
radar_detector-eco,die_area_um2,71029.1
radar_detector-eco,excepted_endpoints,246
radar_detector-eco,exceptions,13
radar_detector-eco,hold_slack_ns,0.007327
radar_detector-eco,max_delays_ns,16
radar_detector-eco,period_ns,1
radar_detector-eco,power_mw,115.248
radar_detector-eco,setup_slack_ns,0.011124
radar_detector-eco,synth_cells,139054
radar_detector-eco,timed_endpoints,132022
radar_detector-eco,wire_length_um,1.09622e+06
