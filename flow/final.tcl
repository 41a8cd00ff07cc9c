# radar_detector fill and final views

source flow/platform.tcl
read_db $::env(FLOW_BUILD)/5_5_setup_swap.odb

# Fill the rows
# Decap cells are left out because, placed after routing, they can break spacing to the wires.
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save
report_design_area
write_db $::env(FLOW_BUILD)/final.odb
write_def $::env(FLOW_BUILD)/final.def
write_verilog $::env(FLOW_BUILD)/final.v
