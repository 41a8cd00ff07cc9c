# radar_detector detailed route

source flow/platform.tcl
read_db $::env(FLOW_BUILD)/5_1_global_route.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# Route
detailed_route -output_drc $::env(FLOW_REPORTS)/5_2_route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 8 -verbose 1

# Check and save
check_antennas -report_file $::env(FLOW_REPORTS)/5_2_antennas.rpt
report_design_area
write_db $::env(FLOW_BUILD)/5_2_detail_route.odb
