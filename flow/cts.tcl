# radar_detector clock tree

source flow/platform.tcl
source flow/clock_branch.tcl
source flow/clock_tree.tcl
read_db $::env(FLOW_BUILD)/3_2_detail_place.odb
read_sdc $::env(SDC_FUNC)
set_parasitics
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_wire_rc -clock -layer M5

# Park the clock inputs of the macro clock gates
# The tree builder would put the 19 macros on a macro tree of their own, clocked well before
# the flip-flops. They are hung on the finished register tree instead, on a scheduled branch
# that feeds each macro's clock gate.
set vt $::env(CLOCK_VT)
set parked [park_macro_clocks clk ICGx8DC_ASAP7_75t_$vt]
park_mux_clock u_reg_clock_mux.u_select A1 clk

# Build the tree of clk from the floorplan
# Leaves of 28 flops within 40 um keep the clock-pin slew under 60 ps at TT. Middle buffers of
# eight leaves keep the wire behind each tap short enough for the core skew. Gates are sized
# up from the RTL's ICGx1 so that each drives its leaves as fast as a middle buffer does.
# Every cell of the tree is in CLOCK_VT from here on, so that the hold repair below sees the
# final tree.
array set clock_tree [list \
  root_cell BUFx24_ASAP7_75t_$vt \
  trunk_cell BUFx24_ASAP7_75t_$vt \
  tap_cell BUFx24_ASAP7_75t_$vt \
  tap_count 6 \
  tap_span 80 \
  middle_cell BUFx16f_ASAP7_75t_$vt \
  middle_count 8 \
  middle_span 80 \
  leaf_cell BUFx12f_ASAP7_75t_$vt \
  leaf_count 28 \
  leaf_span 40 \
  gate_cell ICGx8DC_ASAP7_75t_$vt \
  large_gate_cell ICGx8DC_ASAP7_75t_$vt \
  gate_count 6 \
  gate_leaf_cell BUFx16f_ASAP7_75t_$vt \
  gate_leaf_count 20 \
]
build_clock_tree clk

# Route the trunk at double spacing
# The kit allows only a few wire widths on M4 to M7 (0.024 or 0.12 um on M5), so a double-width
# rule leaves markers that the router cannot clear (run 008: 105 on M5). The spacing alone is doubled.
create_ndr -name clock_trunk -spacing {M5:M7 *2}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^clknet_tree_(root|centre|quadrant_[0-9_]+|region_[0-9_]+)$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Build the register-port tree behind the scan clock mux
set register_clock [[[ord::get_db_block] findInst u_reg_clock_mux.u_select] findITerm Y]
clock_tree_synthesis -clk_nets [[$register_clock getNet] getName] -buf_list "BUFx8_ASAP7_75t_$vt BUFx12_ASAP7_75t_$vt" \
  -root_buf BUFx12_ASAP7_75t_$vt -sink_clustering_enable -sink_clustering_size 28 -sink_clustering_max_diameter 40 \
  -apply_ndr none

# Legalize the tree
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_stages
report_clock_skew
write_db $::env(FLOW_BUILD)/4_1_tree.odb

# Hang the macros and the scan clock mux on the tree
# Each macro's clock gate gets its own buffer, fed from the tree net whose arrival puts the macro
# clock MACRO_CLOCK_LEAD ahead of the mean arrival at the flip-flops that it reads from and writes to.
# The mux's scan input gets one too, so that in mode shift the register-port flops are clocked
# with the rest.
hang_macro_clocks $parked [expr {$::env(MACRO_CLOCK_LEAD) * 1e-12}] BUFx16f_ASAP7_75t_$vt
hang_mux_clock u_reg_clock_mux.u_select A1 B1 Y BUFx16f_ASAP7_75t_$vt
global_connect
correct_macro_clocks 3 10e-12
report_macro_clocks

# Legalize the tree buffers
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# Read the port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold with scan_enable free so that the shift paths are repaired too
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -max_passes 4 \
  -setup_margin $::env(SETUP_MARGIN)
unset_case_analysis [get_ports scan_enable]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_enable]

# Legalize and save
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_connect
estimate_parasitics -placement
report_macro_clocks
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $::env(FLOW_BUILD)/4_2_cts_func.odb
