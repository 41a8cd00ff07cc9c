# radar_detector timing ECO on the routed database

source flow/platform.tcl
read_db $::env(FLOW_BUILD)/5_2_detail_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_parasitics
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Time on extracted parasitics
proc worst_slacks {} {
  set found {}
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      lappend found [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    }
  }
  return $found
}
extract_parasitics -ext_model_file $rules
unset_case_analysis [get_ports scan_enable]
set before [worst_slacks]
puts "ECO: worst slack before (ss setup, ss hold, ff setup, ff hold): $before"

# Stop when nothing is to be mended
if {[tcl::mathfunc::min {*}$before] >= 0} {
  puts "ECO: nothing to repair"
  set_case_analysis 0 [get_ports scan_enable]
  write_db $::env(FLOW_BUILD)/5_3_eco.odb
  exit
}

# Keep the placed cells where they are
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair hold, then setup, with scan_enable free
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 2
repair_timing -setup -sequence "sizeup,swap,buffer,vt_swap" -max_passes 2
set_case_analysis 0 [get_ports scan_enable]
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# Unroute the nets of every new, moved or resized cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"

# Route the changed nets around the finished wiring
# The other nets' wires count as usage, so the incremental route reports congestion that the
# detailed router then resolves.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(FLOW_REPORTS)/5_3_eco_congestion.rpt
global_connect

# Route the changed nets
detailed_route -output_drc $::env(FLOW_REPORTS)/5_3_eco_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1

# Report and save
extract_parasitics -ext_model_file $rules
unset_case_analysis [get_ports scan_enable]
puts "ECO: worst slack after (ss setup, ss hold, ff setup, ff hold): [worst_slacks]"
set_case_analysis 0 [get_ports scan_enable]
report_design_area
write_db $::env(FLOW_BUILD)/5_3_eco.odb
