# radar_detector global route

source flow/platform.tcl
read_db $::env(FLOW_BUILD)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_parasitics
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_wire_rc -clock -layer M5

# Route
pin_access
global_route -congestion_report_file $::env(FLOW_REPORTS)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the routed parasitics
# Hold is repaired with scan_enable free, as in the clock-tree stage.
global_route -start_incremental
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -max_passes 4 \
  -setup_margin $::env(SETUP_MARGIN)
unset_case_analysis [get_ports scan_enable]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_enable]
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
# The incremental route can end with overflow where a fresh route of the same placement has
# none (run 009: GRT-0116 after 737 hold buffers, while a fresh route of the saved database read
# 19.44% usage and no overflow). The repaired placement is routed again from scratch, and that
# route must end without overflow.
global_route -end_incremental -allow_congestion
global_route -congestion_report_file $::env(FLOW_REPORTS)/5_1_congestion_repair.rpt -verbose
check_placement -verbose
global_connect

# Report and save
estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_guides $::env(FLOW_BUILD)/route.guide
write_db $::env(FLOW_BUILD)/5_1_global_route.odb
