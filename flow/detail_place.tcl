# radar_detector detailed placement

source flow/platform.tcl
read_db $::env(FLOW_BUILD)/3_1_spares.odb
read_sdc $::env(SDC_FUNC)
set_parasitics
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5

# The case analysis of this mode holds scan_enable, so repair would leave its 25,000 loads on one
# unbuffered net for the shift mode. The case is lifted while the design is repaired.
unset_case_analysis [get_ports scan_enable]

# Give each constant load its own tie cell
# One tie cell drove the D pins of a dozen flops across the block, and run 005's sign-off read
# 1.22 ns of slew on that net at SS, where the flow's timer takes a constant net as untimed.
set tie_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(LO|HI)x1_} $master]} {
    dict set tie_masters $master [expr {[string match TIELO* $master] ? "L" : "H"}]
  }
}
dict for {master port} $tie_masters {
  repair_tie_fanout -separation 1 $master/$port
}

# Buffer the ports
# Every port that switches gets a buffer of its own, so that the block's port timing does not
# depend on the logic behind it. buffer_ports leaves out the clocks and the inputs under case
# analysis, so scan_mode gets its buffer by insert_buffer.
buffer_ports -inputs -outputs
foreach name {scan_mode} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets $name] -buffer_name ${name}_port_buffer
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_enable]

# Legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
set_placement_padding -global -left 0 -right 0

# Repair setup on the legal placement, then legalize the new cells
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -max_passes 4
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Report and save
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $::env(FLOW_BUILD)/3_2_detail_place.odb
write_def $::env(FLOW_BUILD)/3_2_detail_place.def
