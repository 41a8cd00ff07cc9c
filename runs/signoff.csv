name,figure,value
radar_detector,bench_array_idle_cycles,324
radar_detector,bench_dropped_beats,0
radar_detector,bench_ingress_beats,5530
radar_detector,bench_window_end_ns,177933
radar_detector,bench_window_start_ns,87943
radar_detector,cell_area_um2,22735
radar_detector,core_area_um2,68612.3
radar_detector,die_area_um2,71029.1
radar_detector,excepted_endpoints,288
radar_detector,exceptions,13
radar_detector,hold_slack_ns,0.005003
radar_detector,max_delays_ns,16
radar_detector,period_ns,1
radar_detector,power_mw,158.07
radar_detector,setup_slack_ns,-0.006561
radar_detector,synth_cells,137580
radar_detector,timed_endpoints,131350
radar_detector,wire_length_um,1.09027e+06
