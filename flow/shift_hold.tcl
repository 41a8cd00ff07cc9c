# radar_detector hold repair in mode shift, after the clock tree
#
# The func SDC clocks the register port from reg_clk, so the scan paths between the register
# port and the core are timed only in mode shift. The shift SDC cannot be read over the func SDC
# in one session, so this repair has a session of its own. Only the new cells move.

source flow/platform.tcl
read_db $::env(FLOW_BUILD)/4_2_cts_func.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
set_parasitics
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -min

# Repair hold
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set before [$inst getName] 1
  }
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 2

# Legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Report and save
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area
write_db $::env(FLOW_BUILD)/4_cts.odb
