# radar_detector congestion estimate after placement

source flow/platform.tcl
read_db $::env(FLOW_BUILD)/3_2_detail_place.odb
set_parasitics

# Route globally, a few rounds only
# The estimate is for the floorplan, so overflow is reported rather than repaired.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -congestion_iterations 5 -verbose \
  -congestion_report_file $::env(FLOW_REPORTS)/3_place_congestion.rpt
