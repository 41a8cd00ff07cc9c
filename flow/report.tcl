# radar_detector timing after placement, at the slow and the fast corner

source flow/platform.tcl
read_db $::env(FLOW_BUILD)/3_2_detail_place.odb
set mode $::env(TIMING_MODE)
read_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
set_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set report_file $::env(FLOW_REPORTS)/3_place_timing_$mode.rpt

# Summarize slack by corner
set summary [open $report_file w]
puts $summary "radar_detector placed timing, mode $mode (ideal clocks, placement parasitics)\n"
puts $summary [format "%-6s %-6s %12s %14s" corner check "WNS (ps)" "TNS (ps)"]
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts $summary [format "%-6s %-6s %12.1f %14.1f" $corner $check [expr {min($worst, 0.0)}] $total]
    puts [format "Timing: %s %s %s WNS %.1f ps TNS %.1f ps" $mode $corner $check [expr {min($worst, 0.0)}] $total]
  }
}
close $summary

# Append the worst paths
report_checks -path_delay max -scenes ss -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -scenes ff -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -scenes ss -fields {fanout capacitance slew} -digits 1 >> $report_file
report_checks -path_delay min -scenes ff -fields {fanout capacitance slew} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

