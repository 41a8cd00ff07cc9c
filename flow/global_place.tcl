# radar_detector global placement

source flow/platform.tcl
source flow/scan.tcl
read_db $::env(FLOW_BUILD)/2_floorplan.odb
read_sdc $::env(SDC_FUNC)
set_parasitics
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Estimate clock wires on M5
# The platform's clock estimate (51 ohm/um) is well above M5's 19 ohm/um, where the tree will run.
set_wire_rc -clock -layer M5

# Place by wire length
# The timing-driven mode rebuffers the whole netlist at each of its overflow points, and at
# 137,000 cells it had not passed the second one after 40 minutes. Timing is repaired after
# legalization instead.
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Stitch the scan chains by location
stitch_scan_chains $::env(SCAN_CHAINS)

# Report and save
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $::env(FLOW_BUILD)/3_1_global_place.odb
